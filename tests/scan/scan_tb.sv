`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam real PERIOD = 10.0;
  localparam int REPORTED = 4;                     // mismatches printed per chain

  logic clk;
  logic mgmt_clk;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // DEVICE UNDER TEST
  // Functional inputs stay open: in shift mode every scan flop takes SI.
  `SCAN_DUT dut (
    .clk(clk),
`ifdef SCAN_MGMT_CLK
    .mgmt_clk(mgmt_clk),
`endif
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // PATTERN
  // One xorshift sequence per chain, so that two swapped or joined chains
  // cannot pass.
  bit pattern [CHAINS][PATTERN];

  function automatic bit [31:0] xorshift(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] state;
      state = 32'h9e3779b9 ^ (chain * 32'h01000193 + 1);
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        state = xorshift(state);
        pattern[chain][bit_index] = state[7];
      end
    end
  end

  // SHIFT
  // scan_in changes mid-cycle, and scan_out is sampled just before the
  // rising edge: in cycle k it must show the bit that entered in cycle
  // k - LENGTH, inverted where the chain holds an odd number of inversions.
  int errors [CHAINS];
  int first_error [CHAINS];
  int longest;

  initial begin
    clk = 0;
    mgmt_clk = 0;
    scan_en = 1;
    scan_in = '0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      first_error[chain] = -1;
      if (LENGTH[chain] > longest)
        longest = LENGTH[chain];
    end

    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
      #(PERIOD / 2 - 0.5);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        logic expected;
        sent = cycle - LENGTH[chain];
        if (sent < 0 || sent >= PATTERN)
          continue;
        expected = pattern[chain][sent] ^ INVERTED[chain];
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < REPORTED)
            $display("MISMATCH chain %0d cycle %0d: scan_out %b, expected %b (bit %0d)",
                     chain, cycle, scan_out[chain], expected, sent);
          if (first_error[chain] < 0)
            first_error[chain] = cycle;
          errors[chain]++;
        end
      end
      #0.5;
      clk = 1;
      mgmt_clk = 1;
      #(PERIOD / 2);
      clk = 0;
      mgmt_clk = 0;
    end

    // RESULTS
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (errors[chain] == 0) begin
          $display("PASS chain %0d: %0d flops, inverted %0d, %0d bits seen after exactly %0d cycles",
                   chain, LENGTH[chain], INVERTED[chain], PATTERN, LENGTH[chain]);
        end else begin
          $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong, first in cycle %0d",
                   chain, LENGTH[chain], errors[chain], PATTERN, first_error[chain]);
          failed++;
        end
      end
      if (failed > 0)
        $error("%0d of %0d scan chains fail", failed, CHAINS);
    end
    $finish;
  end

endmodule
