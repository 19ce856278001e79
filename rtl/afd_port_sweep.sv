// Flow-table sweep after reset: zeros to every set of every way.
module afd_port_sweep
  import afd_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  output logic                sweep_write,
  output logic [SET_BITS-1:0] sweep_set,
  output logic                sweep_done
);

  logic sweep_enable;
  logic sweep_clk;

  assign sweep_enable = reset | ~sweep_done;

  afd_clock_gate u_sweep_gate (
    .clk      (clk),
    .enable   (sweep_enable),
    .scan_en  (scan_en),
    .gated_clk(sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    if (reset) begin
      sweep_set <= '0;
      sweep_done <= 1'b0;
    end else begin
      sweep_set <= sweep_set + 1'b1;
      if (sweep_set == SET_BITS'(SETS - 1)) begin
        sweep_done <= 1'b1;
      end
    end
  end

  assign sweep_write = ~reset & ~sweep_done;

endmodule
