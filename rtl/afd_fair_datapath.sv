// Proportional-integral update of one queue's share per visit.
module afd_fair_datapath
  import afd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [GAIN_BITS-1:0]         ki,
  input  logic [GAIN_BITS-1:0]         kp,
  input  logic [SHARE_BITS-1:0]        share_min,
  input  logic [SHARE_BITS-1:0]        share_max,

  input  logic                         visit_valid,
  input  logic [GLOBAL_QUEUE_BITS-1:0] visit_queue,
  input  logic                         visit_last,
  input  logic [DEPTH_BITS-1:0]        visit_depth,
  input  logic [DEPTH_BITS-1:0]        visit_target,
  input  logic [63:0]                  state_word,

  output logic                         busy,
  output logic                         writeback_valid,
  output logic                         writeback_last,
  output logic [GLOBAL_QUEUE_BITS-1:0] writeback_queue,
  output logic [63:0]                  writeback_word,
  output logic [SHARE_BITS-1:0]        writeback_share
);

  localparam int ACCUMULATOR_BITS = SHARE_BITS + FRACTION_BITS;   // 44
  localparam int ERROR_BITS = DEPTH_BITS + 1;                     // 21
  localparam int HALF_GAIN = GAIN_BITS / 2;                       // 8
  localparam int PARTIAL_BITS = HALF_GAIN + 1 + ERROR_BITS;       // 30
  localparam int DELTA_BITS = GAIN_BITS + ERROR_BITS + 1;         // 38
  localparam int TOTAL_BITS = ACCUMULATOR_BITS + 2;               // 46
  localparam int STAGES = 6;

  // Stage 0 is loaded at the read edge, stage 5 drives the write-back.
  logic [STAGES-1:0]            valid;
  logic [STAGES-1:0]            last;
  logic [GLOBAL_QUEUE_BITS-1:0] queue [STAGES];
  logic [DEPTH_BITS-1:0]        depth [STAGES];
  logic                         datapath_enable;
  logic                         datapath_clk;

  logic [DEPTH_BITS-1:0]              target;
  logic [ACCUMULATOR_BITS-1:0]        accumulator [1:3];
  logic signed [ERROR_BITS-1:0]       error_integral;
  logic signed [ERROR_BITS-1:0]       error_proportional;
  logic signed [PARTIAL_BITS-1:0]     integral_low;
  logic signed [PARTIAL_BITS-1:0]     integral_high;
  logic signed [PARTIAL_BITS-1:0]     proportional_low;
  logic signed [PARTIAL_BITS-1:0]     proportional_high;
  logic signed [DELTA_BITS-1:0]       delta;
  logic signed [DELTA_BITS-1:0]       delta_next;
  logic signed [TOTAL_BITS-1:0]       total;
  logic signed [TOTAL_BITS-1:0]       total_next;
  logic signed [TOTAL_BITS-FRACTION_BITS-1:0] total_share;
  logic [SHARE_BITS-1:0]              new_share;
  logic [FRACTION_BITS-1:0]           new_fraction;

  assign busy = |valid;

  // CONTROL PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], visit_valid};
    end
  end

  // DATAPATH CLOCK
  // The stages run from a pass's first visit until the pipeline has drained,
  // and hold between passes.
  assign datapath_enable = visit_valid || busy;

  afd_clock_gate u_gate (
    .clk      (clk),
    .enable   (datapath_enable),
    .scan_en  (scan_en),
    .gated_clk(datapath_clk)
  );

  always_ff @(posedge datapath_clk) begin
    last <= {last[STAGES-2:0], visit_last};
    queue[0] <= visit_queue;
    depth[0] <= visit_depth;
    for (int stage = 1; stage < STAGES; stage++) begin
      queue[stage] <= queue[stage-1];
      depth[stage] <= depth[stage-1];
    end
  end

  // STAGE 0: DEPTH AND TARGET
  always_ff @(posedge datapath_clk) begin
    target <= visit_target;
  end

  // STAGE 1: ERRORS
  // The state word arrives from the register file in this cycle.
  always_ff @(posedge datapath_clk) begin
    error_integral <= $signed({1'b0, target}) - $signed({1'b0, depth[0]});
    error_proportional <= $signed({1'b0, depth[0]}) - $signed({1'b0, state_word[LOOP_SHARE_LSB-1:LOOP_DEPTH_LSB]});
    accumulator[1] <= {state_word[63:LOOP_SHARE_LSB], state_word[FRACTION_BITS-1:0]};
  end

  // STAGE 2: PARTIAL PRODUCTS
  // Each gain is split into two bytes, so that a stage holds one 9 x 21 product.
  always_ff @(posedge datapath_clk) begin
    integral_low <= $signed({1'b0, ki[HALF_GAIN-1:0]}) * error_integral;
    integral_high <= $signed({1'b0, ki[GAIN_BITS-1:HALF_GAIN]}) * error_integral;
    proportional_low <= $signed({1'b0, kp[HALF_GAIN-1:0]}) * error_proportional;
    proportional_high <= $signed({1'b0, kp[GAIN_BITS-1:HALF_GAIN]}) * error_proportional;
    accumulator[2] <= accumulator[1];
  end

  // STAGE 3: KI x e_integral - KP x e_proportional
  always_comb begin
    delta_next = DELTA_BITS'(integral_high) <<< HALF_GAIN;
    delta_next = delta_next + DELTA_BITS'(integral_low);
    delta_next = delta_next - (DELTA_BITS'(proportional_high) <<< HALF_GAIN);
    delta_next = delta_next - DELTA_BITS'(proportional_low);
  end

  always_ff @(posedge datapath_clk) begin
    delta <= delta_next;
    accumulator[3] <= accumulator[2];
  end

  // STAGE 4: NEW TOTAL
  assign total_next = $signed({2'b00, accumulator[3]}) + TOTAL_BITS'(delta);

  always_ff @(posedge datapath_clk) begin
    total <= total_next;
  end

  // STAGE 5: CLAMP
  // Comparing the integer part alone is exact, since both bounds have no fraction.
  assign total_share = total[TOTAL_BITS-1:FRACTION_BITS];

  always_comb begin
    new_share = total[ACCUMULATOR_BITS-1:FRACTION_BITS];
    new_fraction = total[FRACTION_BITS-1:0];
    if (total_share < $signed({2'b00, share_min})) begin
      new_share = share_min;
      new_fraction = '0;
    end else if (total_share > $signed({2'b00, share_max})) begin
      new_share = share_max;
      new_fraction = '0;
    end
  end

  always_ff @(posedge datapath_clk) begin
    writeback_share <= new_share;
    writeback_word <= {new_share, depth[4], new_fraction};
  end

  assign writeback_valid = valid[5];
  assign writeback_last = last[5];
  assign writeback_queue = queue[5];

endmodule
