// Fair-share partition: depth capture, proportional-integral loops and broadcast.
module afd_fair
  import afd_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [PARTITION_SCAN_CHAINS-1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [PARTITION_SCAN_CHAINS-1:0]   scan_out,

  input  logic                               dep0_valid,
  input  logic [GLOBAL_QUEUE_BITS-1:0]       dep0_queue,
  input  logic [DEPTH_BITS-1:0]              dep0_depth,
  input  logic                               dep1_valid,
  input  logic [GLOBAL_QUEUE_BITS-1:0]       dep1_queue,
  input  logic [DEPTH_BITS-1:0]              dep1_depth,
  input  logic                               dep2_valid,
  input  logic [GLOBAL_QUEUE_BITS-1:0]       dep2_queue,
  input  logic [DEPTH_BITS-1:0]              dep2_depth,
  input  logic                               dep3_valid,
  input  logic [GLOBAL_QUEUE_BITS-1:0]       dep3_queue,
  input  logic [DEPTH_BITS-1:0]              dep3_depth,

  output logic                               fs_valid,
  output logic [GLOBAL_QUEUE_BITS-1:0]       fs_queue,
  output logic [SHARE_BITS-1:0]              fs_share,

  input  logic                               cfg_req,
  input  logic                               cfg_write,
  input  logic [11:0]                        cfg_addr,
  // No register of this partition is wider than a share.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                        cfg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic                               cfg_ack,
  output logic [31:0]                        cfg_rdata
);

  logic                         reset_n;

  logic                         control_enable;
  logic [15:0]                  loop_cycles;
  logic [GAIN_BITS-1:0]         ki;
  logic [GAIN_BITS-1:0]         kp;
  logic [SHARE_BITS-1:0]        share_min;
  logic [SHARE_BITS-1:0]        share_max;

  logic                         init_active;
  logic                         init_write;
  logic [GLOBAL_QUEUE_BITS-1:0] init_address;
  logic                         init_last;
  logic                         init_done;

  logic                         visit_valid;
  logic [GLOBAL_QUEUE_BITS-1:0] visit_queue;
  logic                         visit_last;
  logic [GLOBAL_QUEUE_BITS-1:0] read_queue;
  logic [DEPTH_BITS-1:0]        read_depth;
  logic [DEPTH_BITS-1:0]        read_target;
  logic                         gap_open;
  logic [15:0]                  pass_count;

  logic                         datapath_busy;
  logic                         writeback_valid;
  logic                         writeback_last;
  logic [GLOBAL_QUEUE_BITS-1:0] writeback_queue;
  logic [63:0]                  writeback_word;
  logic [SHARE_BITS-1:0]        writeback_share;

  logic                         access_read;
  logic                         access_write;
  logic [GLOBAL_QUEUE_BITS-1:0] access_queue;
  logic [SHARE_BITS-1:0]        access_share;

  logic                         state_read_enable;
  logic [GLOBAL_QUEUE_BITS-1:0] state_read_address;
  logic [63:0]                  state_word;
  logic                         state_write_enable;
  logic [GLOBAL_QUEUE_BITS-1:0] state_write_address;
  logic [63:0]                  state_write_data;
  logic [63:0]                  state_write_mask;

  // SCAN
  // The chains are stitched by the flow.
  assign scan_out = '0;

  // RESET
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // DEPTH CAPTURE
  afd_fair_depth u_depth (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .dep_valid ({dep3_valid, dep2_valid, dep1_valid, dep0_valid}),
    .dep_queue ('{dep0_queue, dep1_queue, dep2_queue, dep3_queue}),
    .dep_depth ('{dep0_depth, dep1_depth, dep2_depth, dep3_depth}),
    .read_queue(read_queue),
    .read_depth(read_depth)
  );

  // CONFIGURATION
  afd_fair_config u_config (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata[SHARE_BITS-1:0]),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .gap_open      (gap_open),
    .init_done     (init_done),
    .pass_count    (pass_count),
    .read_queue    (read_queue),
    .read_depth    (read_depth),
    .state_word    (state_word[63:LOOP_DEPTH_LSB]),
    .control_enable(control_enable),
    .loop_cycles   (loop_cycles),
    .ki            (ki),
    .kp            (kp),
    .share_min     (share_min),
    .share_max     (share_max),
    .read_target   (read_target),
    .access_read   (access_read),
    .access_write  (access_write),
    .access_queue  (access_queue),
    .access_share  (access_share)
  );

  // LOOP ENGINE
  afd_fair_init u_init (
    .clk          (clk),
    .rst_n        (reset_n),
    .active       (init_active),
    .write_enable (init_write),
    .write_address(init_address),
    .last         (init_last),
    .done         (init_done)
  );

  afd_fair_engine u_engine (
    .clk                (clk),
    .rst_n              (reset_n),
    .control_enable     (control_enable),
    .loop_cycles        (loop_cycles),
    .init_active        (init_active),
    .init_write         (init_write),
    .init_address       (init_address),
    .init_last          (init_last),
    .init_done          (init_done),
    .datapath_busy      (datapath_busy),
    .writeback_valid    (writeback_valid),
    .writeback_last     (writeback_last),
    .writeback_queue    (writeback_queue),
    .writeback_word     (writeback_word),
    .access_read        (access_read),
    .access_write       (access_write),
    .access_queue       (access_queue),
    .access_share       (access_share),
    .visit_valid        (visit_valid),
    .visit_queue        (visit_queue),
    .visit_last         (visit_last),
    .read_queue         (read_queue),
    .gap_open           (gap_open),
    .pass_count         (pass_count),
    .state_read_enable  (state_read_enable),
    .state_read_address (state_read_address),
    .state_write_enable (state_write_enable),
    .state_write_address(state_write_address),
    .state_write_data   (state_write_data),
    .state_write_mask   (state_write_mask)
  );

  afd_fair_datapath u_datapath (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .ki             (ki),
    .kp             (kp),
    .share_min      (share_min),
    .share_max      (share_max),
    .visit_valid    (visit_valid),
    .visit_queue    (visit_queue),
    .visit_last     (visit_last),
    .visit_depth    (read_depth),
    .visit_target   (read_target),
    .state_word     (state_word),
    .busy           (datapath_busy),
    .writeback_valid(writeback_valid),
    .writeback_last (writeback_last),
    .writeback_queue(writeback_queue),
    .writeback_word (writeback_word),
    .writeback_share(writeback_share)
  );

  // LOOP STATE
  afd_rf_64x64 u_state (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (state_read_enable),
    .read_address (state_read_address),
    .read_data    (state_word),
    .write_enable (state_write_enable),
    .write_address(state_write_address),
    .write_data   (state_write_data),
    .write_mask   (state_write_mask)
  );

  // BROADCAST
  afd_fair_broadcast u_broadcast (
    .clk            (clk),
    .rst_n          (reset_n),
    .writeback_valid(writeback_valid),
    .writeback_queue(writeback_queue),
    .writeback_share(writeback_share),
    .fs_valid       (fs_valid),
    .fs_queue       (fs_queue),
    .fs_share       (fs_share)
  );

endmodule
