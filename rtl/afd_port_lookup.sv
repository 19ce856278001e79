// Stage 3: tag compare, lag, stale test and decay of the ways and the in-flight word.
module afd_port_lookup
  import afd_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic                    s2_valid,
  input  logic                    s2_touch,
  input  logic                    s2_protocol_error,
  input  logic                    s2_queue_error,
  input  logic [SET_BITS-1:0]     s2_set,
  input  logic [TAG_BITS-1:0]     s2_tag,
  input  logic [1:0]              s2_start,
  input  logic [LENGTH_BITS-1:0]  s2_length,
  input  logic [QUEUE_BITS-1:0]   s2_queue,
  input  logic [HANDLE_BITS-1:0]  s2_handle,
  input  logic                    s2_sample,
  input  logic [RANDOM_BITS-1:0]  s2_random,
  input  logic [EPOCH_BITS-1:0]   s2_epoch,
  input  logic [SHARE_BITS-1:0]   s2_fair,

  input  logic [63:0]             read_data [WAYS],

  input  logic [SET_BITS-1:0]     flight_set,
  input  logic [EPOCH_BITS-1:0]   flight_epoch,
  input  logic [COUNTER_BITS-1:0] flight_counter,
  input  logic [TAG_BITS-1:0]     flight_tag,
  input  logic [WAYS-1:0]         flight_new,
  input  logic [WAYS-1:0]         flight_invalidate,
  input  logic                    s2_dead,        // every word of the set is stale, whatever its lag

  output logic                    s3_valid,
  output logic                    s3_touch,
  output logic                    s3_protocol_error,
  output logic                    s3_queue_error,
  output logic [SET_BITS-1:0]     s3_set,
  output logic [TAG_BITS-1:0]     s3_tag,
  output logic [1:0]              s3_start,
  output logic [LENGTH_BITS-1:0]  s3_length,
  output logic [QUEUE_BITS-1:0]   s3_queue,
  output logic [HANDLE_BITS-1:0]  s3_handle,
  output logic                    s3_sample,
  output logic [RANDOM_BITS-1:0]  s3_random,
  output logic [EPOCH_BITS-1:0]   s3_epoch,
  output logic [SHARE_BITS-1:0]   s3_fair,
  output logic [WAYS:0]           s3_select,      // hit source, bit WAYS is the in-flight word
  output logic [WAYS-1:0]         s3_hit_way,
  output logic [WAYS-1:0]         s3_live,
  output logic [WAYS-1:0]         s3_stale,       // valid and stale
  output logic [COUNTER_BITS-1:0] s3_decayed [WAYS+1]
);

  localparam int SHIFT_BITS = $clog2(COUNTER_BITS);

  // STALE TEST
  function automatic logic is_stale(input logic [EPOCH_BITS-1:0] lag);
    return lag >= EPOCH_BITS'(STALE_LAG);
  endfunction

  // IN-FLIGHT WORD
  // The in-flight word decays from its own epoch, so each increment since
  // it was built halves its counter once more.
  logic                    flight_set_equal;
  logic [EPOCH_BITS-1:0]   flight_lag;
  logic                    flight_stale;
  logic                    flight_tag_equal;
  logic [WAYS-1:0]         flight_use;
  logic [WAYS-1:0]         flight_blocks;
  logic                    flight_present;
  logic                    flight_hit;
  logic [COUNTER_BITS-1:0] flight_decayed;

  assign flight_set_equal = flight_set == s2_set;
  assign flight_lag = s2_epoch - flight_epoch;
  assign flight_stale = is_stale(flight_lag);
  assign flight_tag_equal = flight_tag == s2_tag;
  assign flight_use = flight_set_equal ? flight_new : '0;
  assign flight_blocks = flight_set_equal ? (flight_new | flight_invalidate) : '0;
  assign flight_present = |flight_use;
  assign flight_hit = s2_touch & flight_present & ~flight_stale & flight_tag_equal;
  assign flight_decayed = flight_counter >> flight_lag[SHIFT_BITS-1:0];

  // WAYS
  logic [WAYS-1:0]         way_live;
  logic [WAYS-1:0]         way_hit;
  logic [WAYS-1:0]         way_stale;
  logic [COUNTER_BITS-1:0] way_decayed [WAYS];

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic                    valid;
    logic [EPOCH_BITS-1:0]   stored_epoch;
    logic [COUNTER_BITS-1:0] counter;
    logic [TAG_BITS-1:0]     stored_tag;
    logic [EPOCH_BITS-1:0]   lag;
    logic                    stale;

    assign valid = read_data[way][WORD_VALID];
    assign stored_epoch = read_data[way][WORD_EPOCH_LSB +: EPOCH_BITS];
    assign counter = read_data[way][WORD_COUNTER_LSB +: COUNTER_BITS];
    assign stored_tag = read_data[way][WORD_TAG_LSB +: TAG_BITS];
    assign lag = s2_epoch - stored_epoch;
    assign stale = is_stale(lag);

    assign way_live[way] = valid & ~stale & ~s2_dead & ~flight_blocks[way];
    assign way_hit[way] = s2_touch & way_live[way] & (stored_tag == s2_tag);
    assign way_stale[way] = valid & (stale | s2_dead) & ~flight_blocks[way];
    assign way_decayed[way] = counter >> lag[SHIFT_BITS-1:0];
  end

  // HIT SOURCE
  // A tag lives in one way of a set at most; the fixed order only makes
  // the select one-hot.
  logic [WAYS:0]   select;
  logic [WAYS-1:0] hit_way;

  always_comb begin
    select = '0;
    if (flight_hit) begin
      select[WAYS] = 1'b1;
    end else begin
      for (int way = 0; way < WAYS; way++) begin
        if (way_hit[way] && select == '0) begin
          select[way] = 1'b1;
        end
      end
    end
  end

  assign hit_way = select[WAYS-1:0] | (select[WAYS] ? flight_use : '0);

  // STAGE 3
  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
      s3_touch <= 1'b0;
      s3_protocol_error <= 1'b0;
      s3_queue_error <= 1'b0;
      s3_select <= '0;
    end else begin
      s3_valid <= s2_valid;
      s3_touch <= s2_touch;
      s3_protocol_error <= s2_protocol_error;
      s3_queue_error <= s2_queue_error;
      s3_select <= select;
    end
  end

  logic s3_clk;

  afd_clock_gate u_s3_gate (
    .clk      (clk),
    .enable   (s2_valid),
    .scan_en  (scan_en),
    .gated_clk(s3_clk)
  );

  always_ff @(posedge clk) begin
    s3_handle <= s2_handle;
  end

  always_ff @(posedge s3_clk) begin
    s3_set <= s2_set;
    s3_tag <= s2_tag;
    s3_start <= s2_start;
    s3_length <= s2_length;
    s3_queue <= s2_queue;
    s3_sample <= s2_sample;
    s3_random <= s2_random;
    s3_epoch <= s2_epoch;
    s3_fair <= s2_fair;
    s3_hit_way <= hit_way;
    s3_live <= way_live | (flight_stale ? '0 : flight_use);
    s3_stale <= way_stale | (flight_stale ? flight_use : '0);
    s3_decayed[WAYS] <= flight_decayed;
    for (int way = 0; way < WAYS; way++) begin
      s3_decayed[way] <= way_decayed[way];
    end
  end

endmodule
