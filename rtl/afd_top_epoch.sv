// Epoch timer: cycle counter and the 12-bit epoch number.
module afd_top_epoch
  import afd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [23:0]           epoch_cycles,
  output logic [EPOCH_BITS-1:0] epoch
);

  logic [23:0] count;
  logic [23:0] last_count;                // EC - 1 of the running epoch
  logic        tick;
  logic        tick_enable;
  logic        tick_clk;

  assign tick = count == last_count;

  // CYCLE COUNT
  always_ff @(posedge clk) begin
    if (!rst_n || tick) begin
      count <= '0;
    end else begin
      count <= count + 1'b1;
    end
  end

  // EPOCH NUMBER
  // The epoch and the length of the next one change only at a tick.
  assign tick_enable = ~rst_n | tick;

  afd_clock_gate u_tick_gate (
    .clk      (clk),
    .enable   (tick_enable),
    .scan_en  (scan_en),
    .gated_clk(tick_clk)
  );

  always_ff @(posedge tick_clk) begin
    if (!rst_n) begin
      last_count <= EPOCH_CYCLES_RESET - 24'd1;
      epoch <= '0;
    end else begin
      last_count <= epoch_cycles - 24'd1;
      epoch <= epoch + 1'b1;
    end
  end

endmodule
