// Verdict output of one port: spine retime, pin register and counters.
module afd_top_verdict
  import afd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   out_valid,
  input  logic [HANDLE_BITS-1:0] out_handle,
  input  logic                   out_drop,
  output logic                   vrd_valid,
  output logic [HANDLE_BITS-1:0] vrd_handle,
  output logic                   vrd_drop,
  output logic [31:0]            verdicts,
  output logic [31:0]            drops
);

  logic                   retime_valid;
  logic [HANDLE_BITS-1:0] retime_handle;
  logic                   retime_drop;
  logic                   count_enable;
  logic                   count_clk;

  // SPINE RETIME
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retime_valid <= 1'b0;
    end else begin
      retime_valid <= out_valid;
    end
    retime_handle <= out_handle;
    retime_drop <= out_drop;
  end

  // PIN REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vrd_valid <= 1'b0;
      vrd_drop <= 1'b0;
    end else begin
      vrd_valid <= retime_valid;
      vrd_drop <= retime_valid & retime_drop;
    end
    vrd_handle <= retime_handle;
  end

  // COUNTERS
  // Both counters move only with a verdict, so they share a clock gated by
  // the retime valid, which also carries their reset.
  assign count_enable = ~rst_n | retime_valid;

  afd_clock_gate u_count_gate (
    .clk      (clk),
    .enable   (count_enable),
    .scan_en  (scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      verdicts <= '0;
      drops <= '0;
    end else begin
      verdicts <= verdicts + 1'b1;
      if (retime_drop) begin
        drops <= drops + 1'b1;
      end
    end
  end

endmodule
