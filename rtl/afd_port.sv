// Port partition: flow table, drop decision and per-queue state of one port.
module afd_port
  import afd_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [PARTITION_SCAN_CHAINS-1:0] scan_in,
  output logic [PARTITION_SCAN_CHAINS-1:0] scan_out,

  input  logic                             in_valid,
  input  logic [TUPLE_BITS-1:0]            in_tuple,
  input  logic [LENGTH_BITS-1:0]           in_length,
  input  logic [QUEUE_BITS-1:0]            in_queue,
  input  logic [HANDLE_BITS-1:0]           in_handle,
  input  logic                             in_sample,
  input  logic [RANDOM_BITS-1:0]           in_random,
  input  logic [EPOCH_BITS-1:0]            in_epoch,

  output logic                             out_valid,
  output logic [HANDLE_BITS-1:0]           out_handle,
  output logic                             out_drop,

  input  logic                             fs_valid,
  input  logic [QUEUE_BITS-1:0]            fs_queue,
  input  logic [SHARE_BITS-1:0]            fs_share,

  input  logic                             cfg_req,
  input  logic                             cfg_write,
  input  logic [11:0]                      cfg_addr,
  input  logic [31:0]                      cfg_wdata,
  output logic                             cfg_ack,
  output logic [31:0]                      cfg_rdata
);

  // SCAN
  // The chains are stitched in the layout, and every register of the
  // partition is read-only, so the write data is not used.
  assign scan_out = '0;

  logic unused_inputs;
  assign unused_inputs = ^{scan_in, cfg_wdata};

  // RESET
  logic rst_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = ~rst_n_q;

  // SWEEP
  logic                sweep_write;
  logic [SET_BITS-1:0] sweep_set;
  logic                sweep_done;

  afd_port_sweep u_sweep (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .sweep_write(sweep_write),
    .sweep_set  (sweep_set),
    .sweep_done (sweep_done)
  );

  // STAGES 1 AND 2
  logic [QUEUE_BITS-1:0]  share_queue;
  logic [SHARE_BITS-1:0]  share;
  logic [EPOCH_BITS-1:0]  epoch;
  logic                   read_request;
  logic [SET_BITS-1:0]    read_set;
  logic                   s2_valid;
  logic                   s2_touch;
  logic                   s2_protocol_error;
  logic                   s2_queue_error;
  logic [SET_BITS-1:0]    s2_set;
  logic [TAG_BITS-1:0]    s2_tag;
  logic [1:0]             s2_start;
  logic [LENGTH_BITS-1:0] s2_length;
  logic [QUEUE_BITS-1:0]  s2_queue;
  logic [HANDLE_BITS-1:0] s2_handle;
  logic                   s2_sample;
  logic [RANDOM_BITS-1:0] s2_random;
  logic [EPOCH_BITS-1:0]  s2_epoch;
  logic [SHARE_BITS-1:0]  s2_fair;

  afd_port_intake u_intake (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .sweep_done       (sweep_done),
    .in_valid         (in_valid),
    .in_tuple         (in_tuple),
    .in_length        (in_length),
    .in_queue         (in_queue),
    .in_handle        (in_handle),
    .in_sample        (in_sample),
    .in_random        (in_random),
    .in_epoch         (in_epoch),
    .share_queue      (share_queue),
    .share            (share),
    .epoch            (epoch),
    .read_request     (read_request),
    .read_set         (read_set),
    .s2_valid         (s2_valid),
    .s2_touch         (s2_touch),
    .s2_protocol_error(s2_protocol_error),
    .s2_queue_error   (s2_queue_error),
    .s2_set           (s2_set),
    .s2_tag           (s2_tag),
    .s2_start         (s2_start),
    .s2_length        (s2_length),
    .s2_queue         (s2_queue),
    .s2_handle        (s2_handle),
    .s2_sample        (s2_sample),
    .s2_random        (s2_random),
    .s2_epoch         (s2_epoch),
    .s2_fair          (s2_fair)
  );

  // FLOW TABLE
  logic                    flight_touch;
  logic [SET_BITS-1:0]     flight_set;
  logic [EPOCH_BITS-1:0]   flight_epoch;
  logic [COUNTER_BITS-1:0] flight_counter;
  logic [TAG_BITS-1:0]     flight_tag;
  logic [WAYS-1:0]         flight_new;
  logic [WAYS-1:0]         flight_invalidate;
  logic [WAYS-1:0]         scrub_read;
  logic [WAYS-1:0]         scrub_write;
  logic [SET_BITS-1:0]     scrub_position [WAYS];
  logic                    post_pending;
  logic                    post_done;
  logic                    post_any;
  logic [WAYS-1:0]         idle;
  logic [63:0]             read_data [WAYS];

  afd_port_table u_table (
    .clk              (clk),
    .sweep_write      (sweep_write),
    .sweep_set        (sweep_set),
    .read_request     (read_request),
    .read_set         (read_set),
    .s2_touch         (s2_touch),
    .s2_set           (s2_set),
    .s2_tag           (s2_tag),
    .flight_set       (flight_set),
    .flight_epoch     (flight_epoch),
    .flight_counter   (flight_counter),
    .flight_tag       (flight_tag),
    .flight_new       (flight_new),
    .flight_invalidate(flight_invalidate),
    .scrub_read       (scrub_read),
    .scrub_write      (scrub_write),
    .scrub_set        (scrub_position),
    .post_pending     (post_pending),
    .post_done        (post_done),
    .post_any         (post_any),
    .idle             (idle),
    .read_data        (read_data)
  );

  // STAGE 3
  logic                    s3_valid;
  logic                    s3_touch;
  logic                    s3_protocol_error;
  logic                    s3_queue_error;
  logic [SET_BITS-1:0]     s3_set;
  logic [TAG_BITS-1:0]     s3_tag;
  logic [1:0]              s3_start;
  logic [LENGTH_BITS-1:0]  s3_length;
  logic [QUEUE_BITS-1:0]   s3_queue;
  logic [HANDLE_BITS-1:0]  s3_handle;
  logic                    s3_sample;
  logic [RANDOM_BITS-1:0]  s3_random;
  logic [EPOCH_BITS-1:0]   s3_epoch;
  logic [SHARE_BITS-1:0]   s3_fair;
  logic [WAYS:0]           s3_select;
  logic [WAYS-1:0]         s3_hit_way;
  logic [WAYS-1:0]         s3_live;
  logic [WAYS-1:0]         s3_stale;
  logic [COUNTER_BITS-1:0] s3_decayed [WAYS+1];
  logic                    s2_dead;

  afd_port_lookup u_lookup (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .s2_valid         (s2_valid),
    .s2_touch         (s2_touch),
    .s2_protocol_error(s2_protocol_error),
    .s2_queue_error   (s2_queue_error),
    .s2_set           (s2_set),
    .s2_tag           (s2_tag),
    .s2_start         (s2_start),
    .s2_length        (s2_length),
    .s2_queue         (s2_queue),
    .s2_handle        (s2_handle),
    .s2_sample        (s2_sample),
    .s2_random        (s2_random),
    .s2_epoch         (s2_epoch),
    .s2_fair          (s2_fair),
    .read_data        (read_data),
    .flight_set       (flight_set),
    .flight_epoch     (flight_epoch),
    .flight_counter   (flight_counter),
    .flight_tag       (flight_tag),
    .flight_new       (flight_new),
    .flight_invalidate(flight_invalidate),
    .s2_dead          (s2_dead),
    .s3_valid         (s3_valid),
    .s3_touch         (s3_touch),
    .s3_protocol_error(s3_protocol_error),
    .s3_queue_error   (s3_queue_error),
    .s3_set           (s3_set),
    .s3_tag           (s3_tag),
    .s3_start         (s3_start),
    .s3_length        (s3_length),
    .s3_queue         (s3_queue),
    .s3_handle        (s3_handle),
    .s3_sample        (s3_sample),
    .s3_random        (s3_random),
    .s3_epoch         (s3_epoch),
    .s3_fair          (s3_fair),
    .s3_select        (s3_select),
    .s3_hit_way       (s3_hit_way),
    .s3_live          (s3_live),
    .s3_stale         (s3_stale),
    .s3_decayed       (s3_decayed)
  );

  // STAGE 4
  logic                    s4_valid;
  logic                    s4_candidate;
  logic                    s4_protocol_error;
  logic                    s4_queue_error;
  logic [COUNTER_BITS-1:0] s4_rate;
  logic [SHARE_BITS-1:0]   s4_fair;
  logic [RANDOM_BITS-1:0]  s4_draw;
  logic [QUEUE_BITS-1:0]   s4_queue;
  logic [HANDLE_BITS-1:0]  s4_handle;

  afd_port_update u_update (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .s3_valid         (s3_valid),
    .s3_touch         (s3_touch),
    .s3_protocol_error(s3_protocol_error),
    .s3_queue_error   (s3_queue_error),
    .s3_set           (s3_set),
    .s3_tag           (s3_tag),
    .s3_start         (s3_start),
    .s3_length        (s3_length),
    .s3_queue         (s3_queue),
    .s3_handle        (s3_handle),
    .s3_sample        (s3_sample),
    .s3_random        (s3_random),
    .s3_epoch         (s3_epoch),
    .s3_fair          (s3_fair),
    .s3_select        (s3_select),
    .s3_hit_way       (s3_hit_way),
    .s3_live          (s3_live),
    .s3_stale         (s3_stale),
    .s3_decayed       (s3_decayed),
    .post_done        (post_done),
    .flight_touch     (flight_touch),
    .flight_set       (flight_set),
    .flight_epoch     (flight_epoch),
    .flight_counter   (flight_counter),
    .flight_tag       (flight_tag),
    .flight_new       (flight_new),
    .flight_invalidate(flight_invalidate),
    .s4_valid         (s4_valid),
    .s4_candidate     (s4_candidate),
    .s4_protocol_error(s4_protocol_error),
    .s4_queue_error   (s4_queue_error),
    .s4_rate          (s4_rate),
    .s4_fair          (s4_fair),
    .s4_draw          (s4_draw),
    .s4_queue         (s4_queue),
    .s4_handle        (s4_handle)
  );

  // SET AGES
  // A set whose last lookup lies two period starts back holds only stale
  // words, whatever lag their 12-bit epochs give, so no word outlives an
  // epoch wrap whether or not its scrubber gets a free cycle.
  afd_port_age u_age (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .epoch   (epoch),
    .s3_touch(s3_touch),
    .s3_set  (s3_set),
    .s2_set  (s2_set),
    .s2_dead (s2_dead)
  );

  // SCRUBBERS
  logic flight_held;

  assign flight_held = flight_touch | post_pending;

  for (genvar way = 0; way < WAYS; way++) begin : g_scrub
    afd_port_scrub u_scrub (
      .clk        (clk),
      .reset      (reset),
      .active     (sweep_done),
      .idle       (idle[way]),
      .epoch      (epoch),
      .read_data  (read_data[way]),
      .s2_touch   (s2_touch),
      .s2_set     (s2_set),
      .s3_touch   (s3_touch),
      .s3_set     (s3_set),
      .flight_held(flight_held),
      .flight_set (flight_set),
      .post_any   (post_any),
      .scrub_read (scrub_read[way]),
      .scrub_write(scrub_write[way]),
      .position   (scrub_position[way])
    );
  end

  // STAGES 5 TO 12
  logic                     s12_valid;
  logic                     s12_candidate;
  logic                     s12_protocol_error;
  logic                     s12_queue_error;
  logic                     s12_reached;
  logic [QUEUE_BITS-1:0]    s12_queue;
  logic [HANDLE_BITS-1:0]   s12_handle;

  afd_port_divider u_divider (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .s4_valid          (s4_valid),
    .s4_candidate      (s4_candidate),
    .s4_protocol_error (s4_protocol_error),
    .s4_queue_error    (s4_queue_error),
    .s4_rate           (s4_rate),
    .s4_fair           (s4_fair),
    .s4_draw           (s4_draw),
    .s4_queue          (s4_queue),
    .s4_handle         (s4_handle),
    .s12_valid         (s12_valid),
    .s12_candidate     (s12_candidate),
    .s12_protocol_error(s12_protocol_error),
    .s12_queue_error   (s12_queue_error),
    .s12_reached       (s12_reached),
    .s12_queue         (s12_queue),
    .s12_handle        (s12_handle)
  );

  // STAGES 13 AND 14
  logic                  s13_valid;
  logic                  s13_drop;
  logic                  s13_protocol_error;
  logic                  s13_queue_error;
  logic [QUEUE_BITS-1:0] s13_queue;

  afd_port_verdict u_verdict (
    .clk               (clk),
    .reset             (reset),
    .s12_valid         (s12_valid),
    .s12_candidate     (s12_candidate),
    .s12_protocol_error(s12_protocol_error),
    .s12_queue_error   (s12_queue_error),
    .s12_reached       (s12_reached),
    .s12_queue         (s12_queue),
    .s12_handle        (s12_handle),
    .s13_valid         (s13_valid),
    .s13_drop          (s13_drop),
    .s13_protocol_error(s13_protocol_error),
    .s13_queue_error   (s13_queue_error),
    .s13_queue         (s13_queue),
    .out_valid         (out_valid),
    .out_handle        (out_handle),
    .out_drop          (out_drop)
  );

  // PER-QUEUE STATE
  logic [SHARE_BITS-1:0] fair_share [QUEUES_PER_PORT];
  logic [31:0]           packets    [QUEUES_PER_PORT];
  logic [31:0]           drops      [QUEUES_PER_PORT];
  logic [31:0]           protocol_errors;
  logic [31:0]           queue_errors;

  afd_port_queues u_queues (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .fs_valid            (fs_valid),
    .fs_queue            (fs_queue),
    .fs_share            (fs_share),
    .share_queue         (share_queue),
    .share               (share),
    .count_valid         (s13_valid),
    .count_drop          (s13_drop),
    .count_protocol_error(s13_protocol_error),
    .count_queue_error   (s13_queue_error),
    .count_queue         (s13_queue),
    .fair_share          (fair_share),
    .packets             (packets),
    .drops               (drops),
    .protocol_errors     (protocol_errors),
    .queue_errors        (queue_errors)
  );

  // CONFIGURATION BUS
  afd_port_config u_config (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .sweep_done     (sweep_done),
    .scrub_position (scrub_position),
    .protocol_errors(protocol_errors),
    .queue_errors   (queue_errors),
    .fair_share     (fair_share),
    .packets        (packets),
    .drops          (drops)
  );

endmodule
