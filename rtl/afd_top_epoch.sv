// Epoch timer: cycle counter and the 12-bit epoch number.
module afd_top_epoch
  import afd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [23:0]           epoch_cycles,
  output logic [EPOCH_BITS-1:0] epoch
);

  logic [23:0] count;
  logic [23:0] last_count;                // EC - 1 of the running epoch
  logic        tick;

  assign tick = count == last_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      last_count <= EPOCH_CYCLES_RESET - 24'd1;
      epoch <= '0;
    end else if (tick) begin
      count <= '0;
      last_count <= epoch_cycles - 24'd1;
      epoch <= epoch + 1'b1;
    end else begin
      count <= count + 1'b1;
    end
  end

endmodule
