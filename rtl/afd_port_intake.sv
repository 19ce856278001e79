// Descriptor input register, error checks, hash and share read.
module afd_port_intake
  import afd_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   sweep_done,

  input  logic                   in_valid,
  input  logic [TUPLE_BITS-1:0]  in_tuple,
  input  logic [LENGTH_BITS-1:0] in_length,
  input  logic [QUEUE_BITS-1:0]  in_queue,
  input  logic [HANDLE_BITS-1:0] in_handle,
  input  logic                   in_sample,
  input  logic [RANDOM_BITS-1:0] in_random,
  input  logic [EPOCH_BITS-1:0]  in_epoch,

  output logic [QUEUE_BITS-1:0]  share_queue,
  input  logic [SHARE_BITS-1:0]  share,
  output logic [EPOCH_BITS-1:0]  epoch,           // current epoch for the scrubbers

  output logic                   read_request,
  output logic [SET_BITS-1:0]    read_set,

  output logic                   s2_valid,
  output logic                   s2_touch,
  output logic                   s2_protocol_error,
  output logic                   s2_queue_error,
  output logic [SET_BITS-1:0]    s2_set,
  output logic [TAG_BITS-1:0]    s2_tag,
  output logic [1:0]             s2_start,
  output logic [LENGTH_BITS-1:0] s2_length,
  output logic [QUEUE_BITS-1:0]  s2_queue,
  output logic [HANDLE_BITS-1:0] s2_handle,
  output logic                   s2_sample,
  output logic [RANDOM_BITS-1:0] s2_random,
  output logic [EPOCH_BITS-1:0]  s2_epoch,
  output logic [SHARE_BITS-1:0]  s2_fair
);

  // STAGE 1
  // The pins load these registers directly, so reset is applied from stage 2 on.
  // The handle loads in every cycle, because out_handle is defined in every
  // cycle. The other fields load only with a descriptor.
  logic                   s1_valid;
  logic [TUPLE_BITS-1:0]  s1_tuple;
  logic [LENGTH_BITS-1:0] s1_length;
  logic [QUEUE_BITS-1:0]  s1_queue;
  logic [HANDLE_BITS-1:0] s1_handle;
  logic                   s1_sample;
  logic [RANDOM_BITS-1:0] s1_random;
  logic [EPOCH_BITS-1:0]  s1_epoch;
  logic                   s1_clk;

  afd_clock_gate u_s1_gate (
    .clk      (clk),
    .enable   (in_valid),
    .scan_en  (scan_en),
    .gated_clk(s1_clk)
  );

  always_ff @(posedge clk) begin
    s1_valid <= in_valid;
    s1_handle <= in_handle;
    s1_epoch <= in_epoch;
  end

  always_ff @(posedge s1_clk) begin
    s1_tuple <= in_tuple;
    s1_length <= in_length;
    s1_queue <= in_queue;
    s1_sample <= in_sample;
    s1_random <= in_random;
  end

  assign epoch = s1_epoch;
  assign share_queue = s1_queue;

  // ERROR CHECKS
  logic protocol_error;
  logic queue_error;
  logic touch;

  assign protocol_error = s1_valid & s2_valid;
  assign queue_error = s1_valid & ({1'b0, s1_queue} >= (QUEUE_BITS + 1)'(QUEUES_PER_PORT));
  assign touch = s1_valid & ~protocol_error & ~queue_error & sweep_done;

  // HASH
  logic [SET_BITS-1:0] set_index;
  logic [TAG_BITS-1:0] tag;
  logic [1:0]          start_way;

  afd_port_hash u_hash (
    .tuple    (s1_tuple),
    .set_index(set_index),
    .tag      (tag),
    .start_way(start_way)
  );

  assign read_request = touch;
  assign read_set = set_index;

  // STAGE 2
  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
      s2_touch <= 1'b0;
      s2_protocol_error <= 1'b0;
      s2_queue_error <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_touch <= touch;
      s2_protocol_error <= protocol_error;
      s2_queue_error <= queue_error;
    end
  end

  logic s2_clk;

  afd_clock_gate u_s2_gate (
    .clk      (clk),
    .enable   (s1_valid),
    .scan_en  (scan_en),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge clk) begin
    s2_handle <= s1_handle;
  end

  always_ff @(posedge s2_clk) begin
    s2_set <= set_index;
    s2_tag <= tag;
    s2_start <= start_way;
    s2_length <= s1_length;
    s2_queue <= s1_queue;
    s2_sample <= s1_sample;
    s2_random <= s1_random;
    s2_epoch <= s1_epoch;
    s2_fair <= share;
  end

endmodule
