// Stage 4: forwarded select, counter update, way choice and the in-flight word.
module afd_port_update
  import afd_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,

  input  logic                    s3_valid,
  input  logic                    s3_touch,
  input  logic                    s3_protocol_error,
  input  logic                    s3_queue_error,
  input  logic [SET_BITS-1:0]     s3_set,
  input  logic [TAG_BITS-1:0]     s3_tag,
  input  logic [1:0]              s3_start,
  input  logic [LENGTH_BITS-1:0]  s3_length,
  input  logic [QUEUE_BITS-1:0]   s3_queue,
  input  logic [HANDLE_BITS-1:0]  s3_handle,
  input  logic                    s3_sample,
  input  logic [RANDOM_BITS-1:0]  s3_random,
  input  logic [EPOCH_BITS-1:0]   s3_epoch,
  input  logic [SHARE_BITS-1:0]   s3_fair,
  input  logic [WAYS:0]           s3_select,
  input  logic [WAYS-1:0]         s3_hit_way,
  input  logic [WAYS-1:0]         s3_live,
  input  logic [WAYS-1:0]         s3_stale,
  input  logic [COUNTER_BITS-1:0] s3_decayed [WAYS+1],

  input  logic                    post_done,      // the posted writes leave in this cycle

  output logic                    flight_touch,   // a table descriptor is in stage 4
  output logic [SET_BITS-1:0]     flight_set,
  output logic [EPOCH_BITS-1:0]   flight_epoch,
  output logic [COUNTER_BITS-1:0] flight_counter,
  output logic [TAG_BITS-1:0]     flight_tag,
  output logic [WAYS-1:0]         flight_new,
  output logic [WAYS-1:0]         flight_invalidate,

  output logic                    s4_valid,
  output logic                    s4_candidate,   // hit, so the drop compare applies
  output logic                    s4_protocol_error,
  output logic                    s4_queue_error,
  output logic [COUNTER_BITS-1:0] s4_rate,
  output logic [SHARE_BITS-1:0]   s4_fair,
  output logic [RANDOM_BITS-1:0]  s4_draw,
  output logic [QUEUE_BITS-1:0]   s4_queue,
  output logic [HANDLE_BITS-1:0]  s4_handle
);

  // FORWARDED SELECT AND INCREMENT
  logic                    hit;
  logic [COUNTER_BITS-1:0] base;
  logic [COUNTER_BITS:0]   sum;
  logic [COUNTER_BITS-1:0] counter;

  assign hit = |s3_select;

  always_comb begin
    base = '0;
    for (int source = 0; source <= WAYS; source++) begin
      base = base | (s3_select[source] ? s3_decayed[source] : '0);
    end
  end

  assign sum = {1'b0, base} + (COUNTER_BITS + 1)'(s3_length);
  assign counter = sum[COUNTER_BITS] ? '1 : sum[COUNTER_BITS-1:0];

  // FREE WAY FROM THE START WAY
  logic [WAYS-1:0] free;
  logic [WAYS-1:0] first_free;
  logic            insert;

  assign free = ~s3_live;

  always_comb begin
    first_free = '0;
    for (int step = WAYS - 1; step >= 0; step--) begin
      if (free[2'(s3_start + 2'(step))]) begin
        first_free = '0;
        first_free[2'(s3_start + 2'(step))] = 1'b1;
      end
    end
  end

  assign insert = s3_touch & ~hit & s3_sample & (|free);

  // WRITE MASKS
  logic [WAYS-1:0] write_new;
  logic [WAYS-1:0] invalidate;

  assign write_new = hit ? s3_hit_way : (insert ? first_free : '0);
  assign invalidate = s3_touch ? (s3_stale & ~write_new) : '0;

  // IN-FLIGHT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      flight_touch <= 1'b0;
      flight_new <= '0;
      flight_invalidate <= '0;
    end else begin
      flight_touch <= s3_touch;
      if (s3_touch) begin
        flight_new <= write_new;
        flight_invalidate <= invalidate;
      end else if (post_done) begin
        flight_new <= '0;
        flight_invalidate <= '0;
      end
    end
  end

  // The word bank loads only for table descriptors, so it is clock gated.
  logic flight_clk;

  afd_clock_gate u_flight_gate (
    .clk      (clk),
    .enable   (s3_touch),
    .scan_en  (scan_en),
    .gated_clk(flight_clk)
  );

  always_ff @(posedge flight_clk) begin
    flight_set <= s3_set;
    flight_epoch <= s3_epoch;
    flight_counter <= counter;
    flight_tag <= s3_tag;
  end

  // STAGE 4
  always_ff @(posedge clk) begin
    if (reset) begin
      s4_valid <= 1'b0;
      s4_candidate <= 1'b0;
      s4_protocol_error <= 1'b0;
      s4_queue_error <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_candidate <= hit;
      s4_protocol_error <= s3_protocol_error;
      s4_queue_error <= s3_queue_error;
    end
  end

  // Rate, share and draw matter only for a hit, so they load only then.
  logic s4_clk;

  afd_clock_gate u_s4_gate (
    .clk      (clk),
    .enable   (hit),
    .scan_en  (scan_en),
    .gated_clk(s4_clk)
  );

  always_ff @(posedge clk) begin
    s4_queue <= s3_queue;
    s4_handle <= s3_handle;
  end

  always_ff @(posedge s4_clk) begin
    s4_rate <= counter;
    s4_fair <= s3_fair;
    s4_draw <= s3_random;
  end

endmodule
