// Stages 5 to 12: restoring division of fair x 2^16 by rate, with the drop draw compared a digit a stage.
module afd_port_divider
  import afd_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic                    s4_valid,
  input  logic                    s4_candidate,
  input  logic                    s4_protocol_error,
  input  logic                    s4_queue_error,
  input  logic [COUNTER_BITS-1:0] s4_rate,
  input  logic [SHARE_BITS-1:0]   s4_fair,
  input  logic [RANDOM_BITS-1:0]  s4_draw,
  input  logic [QUEUE_BITS-1:0]   s4_queue,
  input  logic [HANDLE_BITS-1:0]  s4_handle,

  output logic                    s12_valid,
  output logic                    s12_candidate,  // hit with rate above fair
  output logic                    s12_protocol_error,
  output logic                    s12_queue_error,
  output logic                    s12_reached,    // draw at or above the quotient
  output logic [QUEUE_BITS-1:0]   s12_queue,
  output logic [HANDLE_BITS-1:0]  s12_handle
);

  localparam int BITS_PER_STAGE = QUOTIENT_BITS / DIVIDER_STAGES;

  // RADIX-4 STEP
  // The three trial subtractions run side by side, so a stage costs one
  // subtraction and a select instead of two in series. The digit is the
  // largest multiple of the divisor that fits, as in the bit-serial form.
  localparam int TRIAL_BITS = COUNTER_BITS + 3;

  function automatic logic [COUNTER_BITS+1:0] divide_step(
    input logic [COUNTER_BITS-1:0] remainder,
    input logic [COUNTER_BITS-1:0] divisor
  );
    logic [TRIAL_BITS-1:0] shifted;
    logic [TRIAL_BITS-1:0] single;
    logic [TRIAL_BITS-1:0] double;
    logic [TRIAL_BITS-1:0] minus_one;
    logic [TRIAL_BITS-1:0] minus_two;
    logic [TRIAL_BITS-1:0] minus_three;
    shifted = {1'b0, remainder, 2'b00};
    single = {3'b000, divisor};
    double = {2'b00, divisor, 1'b0};
    minus_one = shifted - single;
    minus_two = shifted - double;
    minus_three = shifted - double - single;
    if (!minus_three[TRIAL_BITS-1]) begin
      return {minus_three[COUNTER_BITS-1:0], 2'd3};
    end else if (!minus_two[TRIAL_BITS-1]) begin
      return {minus_two[COUNTER_BITS-1:0], 2'd2};
    end else if (!minus_one[TRIAL_BITS-1]) begin
      return {minus_one[COUNTER_BITS-1:0], 2'd1};
    end
    return {shifted[COUNTER_BITS-1:0], 2'd0};
  endfunction

  // PIPELINE
  // Index 0 is the stage 4 register, index n the register of stage 4 + n.
  logic                     valid           [DIVIDER_STAGES+1];
  logic                     candidate       [DIVIDER_STAGES+1];
  logic                     protocol_error  [DIVIDER_STAGES+1];
  logic                     queue_error     [DIVIDER_STAGES+1];
  logic [COUNTER_BITS-1:0]  remainder       [DIVIDER_STAGES+1];
  logic [COUNTER_BITS-1:0]  divisor         [DIVIDER_STAGES+1];
  logic [RANDOM_BITS-1:0]   draw            [DIVIDER_STAGES+1];
  logic                     below           [DIVIDER_STAGES+1];
  logic                     above           [DIVIDER_STAGES+1];
  logic [QUEUE_BITS-1:0]    queue           [DIVIDER_STAGES+1];
  logic [HANDLE_BITS-1:0]   handle          [DIVIDER_STAGES+1];

  // The remainder starts at fair, which is below the divisor whenever the
  // quotient is used, so it always fits in the counter width.
  assign valid[0] = s4_valid;
  assign candidate[0] = s4_candidate & (s4_rate > s4_fair);
  assign protocol_error[0] = s4_protocol_error;
  assign queue_error[0] = s4_queue_error;
  assign remainder[0] = s4_fair;
  assign divisor[0] = s4_rate;
  assign draw[0] = s4_draw;
  assign below[0] = 1'b0;
  assign above[0] = 1'b0;
  assign queue[0] = s4_queue;
  assign handle[0] = s4_handle;

  for (genvar stage = 0; stage < DIVIDER_STAGES; stage++) begin : g_stage
    logic [COUNTER_BITS+1:0]   step;
    logic [COUNTER_BITS-1:0]   next_remainder;
    logic [BITS_PER_STAGE-1:0] next_bits;

    assign step = divide_step(remainder[stage], divisor[stage]);
    assign next_remainder = step[COUNTER_BITS+1:2];
    assign next_bits = step[1:0];

    // DRAW COMPARE
    // The draw meets the quotient a digit at a time from the top, so no stage
    // keeps quotient bits and the compared draw digits fall away. The first
    // digit that differs decides.
    logic [BITS_PER_STAGE-1:0] draw_digit;
    logic                      digit_below;
    logic                      digit_above;

    assign draw_digit = draw[stage][RANDOM_BITS-1-BITS_PER_STAGE*stage -: BITS_PER_STAGE];
    assign digit_below = draw_digit < next_bits;
    assign digit_above = draw_digit > next_bits;

    always_ff @(posedge clk) begin
      if (reset) begin
        valid[stage+1] <= 1'b0;
        candidate[stage+1] <= 1'b0;
        protocol_error[stage+1] <= 1'b0;
        queue_error[stage+1] <= 1'b0;
      end else begin
        valid[stage+1] <= valid[stage];
        candidate[stage+1] <= candidate[stage];
        protocol_error[stage+1] <= protocol_error[stage];
        queue_error[stage+1] <= queue_error[stage];
      end
    end

    // The operands, draw and flags are read only for a candidate, so they load
    // only for one.
    logic data_clk;

    afd_clock_gate u_data_gate (
      .clk      (clk),
      .enable   (candidate[stage]),
      .scan_en  (scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge clk) begin
      queue[stage+1] <= queue[stage];
      handle[stage+1] <= handle[stage];
    end

    always_ff @(posedge data_clk) begin
      remainder[stage+1] <= next_remainder;
      divisor[stage+1] <= divisor[stage];
      draw[stage+1] <= draw[stage];
      below[stage+1] <= below[stage] | (~above[stage] & digit_below);
      above[stage+1] <= above[stage] | (~below[stage] & digit_above);
    end
  end

  assign s12_valid = valid[DIVIDER_STAGES];
  assign s12_candidate = candidate[DIVIDER_STAGES];
  assign s12_protocol_error = protocol_error[DIVIDER_STAGES];
  assign s12_queue_error = queue_error[DIVIDER_STAGES];
  assign s12_reached = ~below[DIVIDER_STAGES];
  assign s12_queue = queue[DIVIDER_STAGES];
  assign s12_handle = handle[DIVIDER_STAGES];

endmodule
