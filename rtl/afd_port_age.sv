// Age of each flow-table set in epoch periods since a descriptor last looked it up.
module afd_port_age
  import afd_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic [EPOCH_BITS-1:0] epoch,
  input  logic                  s3_touch,
  input  logic [SET_BITS-1:0]   s3_set,
  input  logic [SET_BITS-1:0]   s2_set,
  output logic                  s2_dead         // the set has seen two period starts since its last lookup
);

  localparam int GROUPS = SETS / AGE_GROUP_SETS;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int MEMBER_BITS = $clog2(AGE_GROUP_SETS);

  // PERIOD START
  // A period starts when the epoch passes a multiple of 1,024. A step of
  // in_epoch is far shorter than a period, so each start toggles the
  // period bit once. The bit's register follows the epoch in every cycle,
  // and no start counts during reset.
  logic period_bit;
  logic period_bit_q;
  logic period_start;

  assign period_bit = epoch[AGE_PERIOD_BITS];

  always_ff @(posedge clk) begin
    period_bit_q <= period_bit;
  end

  assign period_start = ~reset & (period_bit ^ period_bit_q);

  // SET STATES
  // Aged: a period has started since the last lookup. Dead: a second one
  // has. A lookup in the same cycle as a period start clears both, which
  // counts that start late by one period at most.
  logic [SETS-1:0] aged;
  logic [SETS-1:0] dead;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic group_touch;
    logic group_enable;
    logic group_clk;

    assign group_touch = s3_touch & (s3_set[SET_BITS-1 -: GROUP_BITS] == GROUP_BITS'(group));
    assign group_enable = reset | period_start | group_touch;

    afd_clock_gate u_gate (
      .clk      (clk),
      .enable   (group_enable),
      .scan_en  (scan_en),
      .gated_clk(group_clk)
    );

    for (genvar member = 0; member < AGE_GROUP_SETS; member++) begin : g_set
      localparam int SET = group * AGE_GROUP_SETS + member;

      logic touched;

      assign touched = group_touch & (s3_set[MEMBER_BITS-1:0] == MEMBER_BITS'(member));

      always_ff @(posedge group_clk) begin
        if (reset || touched) begin
          aged[SET] <= 1'b0;
          dead[SET] <= 1'b0;
        end else if (period_start) begin
          aged[SET] <= 1'b1;
          dead[SET] <= aged[SET];
        end
      end
    end
  end

  // LOOKUP
  assign s2_dead = dead[s2_set];

endmodule
