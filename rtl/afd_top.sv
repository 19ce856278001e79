// Top level of the fair dropping engine: spine logic around the five partitions.
module afd_top
  import afd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         mgmt_clk,
  input  logic                         mgmt_rst_n,
  input  logic                         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]       scan_out,

  input  logic                         dsc0_valid,
  input  logic [TUPLE_BITS-1:0]        dsc0_tuple,
  input  logic [LENGTH_BITS-1:0]       dsc0_length,
  input  logic [QUEUE_BITS-1:0]        dsc0_queue,
  input  logic [HANDLE_BITS-1:0]       dsc0_handle,
  input  logic                         dsc1_valid,
  input  logic [TUPLE_BITS-1:0]        dsc1_tuple,
  input  logic [LENGTH_BITS-1:0]       dsc1_length,
  input  logic [QUEUE_BITS-1:0]        dsc1_queue,
  input  logic [HANDLE_BITS-1:0]       dsc1_handle,
  input  logic                         dsc2_valid,
  input  logic [TUPLE_BITS-1:0]        dsc2_tuple,
  input  logic [LENGTH_BITS-1:0]       dsc2_length,
  input  logic [QUEUE_BITS-1:0]        dsc2_queue,
  input  logic [HANDLE_BITS-1:0]       dsc2_handle,
  input  logic                         dsc3_valid,
  input  logic [TUPLE_BITS-1:0]        dsc3_tuple,
  input  logic [LENGTH_BITS-1:0]       dsc3_length,
  input  logic [QUEUE_BITS-1:0]        dsc3_queue,
  input  logic [HANDLE_BITS-1:0]       dsc3_handle,

  output logic                         vrd0_valid,
  output logic [HANDLE_BITS-1:0]       vrd0_handle,
  output logic                         vrd0_drop,
  output logic                         vrd1_valid,
  output logic [HANDLE_BITS-1:0]       vrd1_handle,
  output logic                         vrd1_drop,
  output logic                         vrd2_valid,
  output logic [HANDLE_BITS-1:0]       vrd2_handle,
  output logic                         vrd2_drop,
  output logic                         vrd3_valid,
  output logic [HANDLE_BITS-1:0]       vrd3_handle,
  output logic                         vrd3_drop,

  input  logic                         dep0_valid,
  input  logic [GLOBAL_QUEUE_BITS-1:0] dep0_queue,
  input  logic [DEPTH_BITS-1:0]        dep0_depth,
  input  logic                         dep1_valid,
  input  logic [GLOBAL_QUEUE_BITS-1:0] dep1_queue,
  input  logic [DEPTH_BITS-1:0]        dep1_depth,
  input  logic                         dep2_valid,
  input  logic [GLOBAL_QUEUE_BITS-1:0] dep2_queue,
  input  logic [DEPTH_BITS-1:0]        dep2_depth,
  input  logic                         dep3_valid,
  input  logic [GLOBAL_QUEUE_BITS-1:0] dep3_queue,
  input  logic [DEPTH_BITS-1:0]        dep3_depth,

  input  logic                         reg_req,
  input  logic                         reg_write,
  input  logic [15:0]                  reg_addr,
  input  logic [31:0]                  reg_wdata,
  output logic                         reg_ack,
  output logic [31:0]                  reg_rdata
);

  logic                         core_rst_n;
  logic                         management_rst_n;
  // verilator lint_off UNUSEDSIGNAL
  logic [PARTITION_SCAN_CHAINS-1:0] partition_scan_out [PORTS+1];
  // verilator lint_on UNUSEDSIGNAL

  logic                         in_valid [PORTS];
  logic [TUPLE_BITS-1:0]        in_tuple [PORTS];
  logic [LENGTH_BITS-1:0]       in_length [PORTS];
  logic [QUEUE_BITS-1:0]        in_queue [PORTS];
  logic [HANDLE_BITS-1:0]       in_handle [PORTS];
  logic                         in_sample [PORTS];
  logic [RANDOM_BITS-1:0]       in_random [PORTS];
  logic [EPOCH_BITS-1:0]        in_epoch [PORTS];
  logic                         out_valid [PORTS];
  logic [HANDLE_BITS-1:0]       out_handle [PORTS];
  logic                         out_drop [PORTS];
  logic [31:0]                  verdicts [PORTS];
  logic [31:0]                  drops [PORTS];

  logic [EPOCH_BITS-1:0]        epoch;
  logic [23:0]                  epoch_cycles;
  logic [RANDOM_BITS-1:0]       sample_probability;
  logic [PORTS-1:0]             sample_seed_load;
  logic [31:0]                  sample_seed [PORTS];
  logic [PORTS-1:0]             random_seed_load;
  logic [31:0]                  random_seed [PORTS];

  logic [PORTS-1:0]             lane_valid;
  logic [GLOBAL_QUEUE_BITS-1:0] lane_queue [PORTS];
  logic [DEPTH_BITS-1:0]        lane_depth [PORTS];

  logic                         fs_valid;
  logic [GLOBAL_QUEUE_BITS-1:0] fs_queue;
  logic [SHARE_BITS-1:0]        fs_share;
  logic [PORTS-1:0]             port_fs_valid;
  logic [QUEUE_BITS-1:0]        port_fs_queue;
  logic [SHARE_BITS-1:0]        port_fs_share;

  logic                         request_level;
  logic                         request_write;
  logic [15:0]                  request_address;
  logic [31:0]                  request_wdata;
  logic                         acknowledge_level;
  logic                         busy_level;
  logic [31:0]                  acknowledge_rdata;
  logic                         access_start;
  logic                         access_write;
  logic [15:0]                  access_address;
  logic [31:0]                  access_wdata;
  logic                         access_done;
  logic [31:0]                  access_rdata;

  logic [PORTS:0]               cfg_req;
  logic                         cfg_write;
  logic [11:0]                  cfg_addr;
  logic [31:0]                  cfg_wdata;
  logic [PORTS:0]               cfg_ack;
  logic [31:0]                  cfg_rdata [PORTS+1];

  // SCAN
  // The chains, the partitions' segments among them, are stitched by the flow.
  assign scan_out = '0;

  // RESETS
  afd_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .sync_rst_n(core_rst_n)
  );

  afd_reset_sync u_management_reset_sync (
    .clk       (mgmt_clk),
    .rst_n     (mgmt_rst_n),
    .sync_rst_n(management_rst_n)
  );

  // INTAKE
  afd_top_intake #(
    .PORT(0)
  ) u_intake0 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .dsc_valid         (dsc0_valid),
    .dsc_tuple         (dsc0_tuple),
    .dsc_length        (dsc0_length),
    .dsc_queue         (dsc0_queue),
    .dsc_handle        (dsc0_handle),
    .sample_probability(sample_probability),
    .epoch             (epoch),
    .sample_seed_load  (sample_seed_load[0]),
    .sample_seed       (sample_seed[0]),
    .random_seed_load  (random_seed_load[0]),
    .random_seed       (random_seed[0]),
    .in_valid          (in_valid[0]),
    .in_tuple          (in_tuple[0]),
    .in_length         (in_length[0]),
    .in_queue          (in_queue[0]),
    .in_handle         (in_handle[0]),
    .in_sample         (in_sample[0]),
    .in_random         (in_random[0]),
    .in_epoch          (in_epoch[0])
  );

  afd_top_intake #(
    .PORT(1)
  ) u_intake1 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .dsc_valid         (dsc1_valid),
    .dsc_tuple         (dsc1_tuple),
    .dsc_length        (dsc1_length),
    .dsc_queue         (dsc1_queue),
    .dsc_handle        (dsc1_handle),
    .sample_probability(sample_probability),
    .epoch             (epoch),
    .sample_seed_load  (sample_seed_load[1]),
    .sample_seed       (sample_seed[1]),
    .random_seed_load  (random_seed_load[1]),
    .random_seed       (random_seed[1]),
    .in_valid          (in_valid[1]),
    .in_tuple          (in_tuple[1]),
    .in_length         (in_length[1]),
    .in_queue          (in_queue[1]),
    .in_handle         (in_handle[1]),
    .in_sample         (in_sample[1]),
    .in_random         (in_random[1]),
    .in_epoch          (in_epoch[1])
  );

  afd_top_intake #(
    .PORT(2)
  ) u_intake2 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .dsc_valid         (dsc2_valid),
    .dsc_tuple         (dsc2_tuple),
    .dsc_length        (dsc2_length),
    .dsc_queue         (dsc2_queue),
    .dsc_handle        (dsc2_handle),
    .sample_probability(sample_probability),
    .epoch             (epoch),
    .sample_seed_load  (sample_seed_load[2]),
    .sample_seed       (sample_seed[2]),
    .random_seed_load  (random_seed_load[2]),
    .random_seed       (random_seed[2]),
    .in_valid          (in_valid[2]),
    .in_tuple          (in_tuple[2]),
    .in_length         (in_length[2]),
    .in_queue          (in_queue[2]),
    .in_handle         (in_handle[2]),
    .in_sample         (in_sample[2]),
    .in_random         (in_random[2]),
    .in_epoch          (in_epoch[2])
  );

  afd_top_intake #(
    .PORT(3)
  ) u_intake3 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .dsc_valid         (dsc3_valid),
    .dsc_tuple         (dsc3_tuple),
    .dsc_length        (dsc3_length),
    .dsc_queue         (dsc3_queue),
    .dsc_handle        (dsc3_handle),
    .sample_probability(sample_probability),
    .epoch             (epoch),
    .sample_seed_load  (sample_seed_load[3]),
    .sample_seed       (sample_seed[3]),
    .random_seed_load  (random_seed_load[3]),
    .random_seed       (random_seed[3]),
    .in_valid          (in_valid[3]),
    .in_tuple          (in_tuple[3]),
    .in_length         (in_length[3]),
    .in_queue          (in_queue[3]),
    .in_handle         (in_handle[3]),
    .in_sample         (in_sample[3]),
    .in_random         (in_random[3]),
    .in_epoch          (in_epoch[3])
  );

  afd_top_epoch u_epoch (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .epoch_cycles(epoch_cycles),
    .epoch       (epoch)
  );

  // PORT PARTITIONS
  afd_port u_port0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .scan_in   ('0),
    .scan_out  (partition_scan_out[0]),
    .in_valid  (in_valid[0]),
    .in_tuple  (in_tuple[0]),
    .in_length (in_length[0]),
    .in_queue  (in_queue[0]),
    .in_handle (in_handle[0]),
    .in_sample (in_sample[0]),
    .in_random (in_random[0]),
    .in_epoch  (in_epoch[0]),
    .out_valid (out_valid[0]),
    .out_handle(out_handle[0]),
    .out_drop  (out_drop[0]),
    .fs_valid  (port_fs_valid[0]),
    .fs_queue  (port_fs_queue),
    .fs_share  (port_fs_share),
    .cfg_req   (cfg_req[0]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[0]),
    .cfg_rdata (cfg_rdata[0])
  );

  afd_port u_port1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .scan_in   ('0),
    .scan_out  (partition_scan_out[1]),
    .in_valid  (in_valid[1]),
    .in_tuple  (in_tuple[1]),
    .in_length (in_length[1]),
    .in_queue  (in_queue[1]),
    .in_handle (in_handle[1]),
    .in_sample (in_sample[1]),
    .in_random (in_random[1]),
    .in_epoch  (in_epoch[1]),
    .out_valid (out_valid[1]),
    .out_handle(out_handle[1]),
    .out_drop  (out_drop[1]),
    .fs_valid  (port_fs_valid[1]),
    .fs_queue  (port_fs_queue),
    .fs_share  (port_fs_share),
    .cfg_req   (cfg_req[1]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[1]),
    .cfg_rdata (cfg_rdata[1])
  );

  afd_port u_port2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .scan_in   ('0),
    .scan_out  (partition_scan_out[2]),
    .in_valid  (in_valid[2]),
    .in_tuple  (in_tuple[2]),
    .in_length (in_length[2]),
    .in_queue  (in_queue[2]),
    .in_handle (in_handle[2]),
    .in_sample (in_sample[2]),
    .in_random (in_random[2]),
    .in_epoch  (in_epoch[2]),
    .out_valid (out_valid[2]),
    .out_handle(out_handle[2]),
    .out_drop  (out_drop[2]),
    .fs_valid  (port_fs_valid[2]),
    .fs_queue  (port_fs_queue),
    .fs_share  (port_fs_share),
    .cfg_req   (cfg_req[2]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[2]),
    .cfg_rdata (cfg_rdata[2])
  );

  afd_port u_port3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .scan_in   ('0),
    .scan_out  (partition_scan_out[3]),
    .in_valid  (in_valid[3]),
    .in_tuple  (in_tuple[3]),
    .in_length (in_length[3]),
    .in_queue  (in_queue[3]),
    .in_handle (in_handle[3]),
    .in_sample (in_sample[3]),
    .in_random (in_random[3]),
    .in_epoch  (in_epoch[3]),
    .out_valid (out_valid[3]),
    .out_handle(out_handle[3]),
    .out_drop  (out_drop[3]),
    .fs_valid  (port_fs_valid[3]),
    .fs_queue  (port_fs_queue),
    .fs_share  (port_fs_share),
    .cfg_req   (cfg_req[3]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[3]),
    .cfg_rdata (cfg_rdata[3])
  );

  // VERDICTS
  afd_top_verdict u_verdict0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .out_valid (out_valid[0]),
    .out_handle(out_handle[0]),
    .out_drop  (out_drop[0]),
    .vrd_valid (vrd0_valid),
    .vrd_handle(vrd0_handle),
    .vrd_drop  (vrd0_drop),
    .verdicts  (verdicts[0]),
    .drops     (drops[0])
  );

  afd_top_verdict u_verdict1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .out_valid (out_valid[1]),
    .out_handle(out_handle[1]),
    .out_drop  (out_drop[1]),
    .vrd_valid (vrd1_valid),
    .vrd_handle(vrd1_handle),
    .vrd_drop  (vrd1_drop),
    .verdicts  (verdicts[1]),
    .drops     (drops[1])
  );

  afd_top_verdict u_verdict2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .out_valid (out_valid[2]),
    .out_handle(out_handle[2]),
    .out_drop  (out_drop[2]),
    .vrd_valid (vrd2_valid),
    .vrd_handle(vrd2_handle),
    .vrd_drop  (vrd2_drop),
    .verdicts  (verdicts[2]),
    .drops     (drops[2])
  );

  afd_top_verdict u_verdict3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .out_valid (out_valid[3]),
    .out_handle(out_handle[3]),
    .out_drop  (out_drop[3]),
    .vrd_valid (vrd3_valid),
    .vrd_handle(vrd3_handle),
    .vrd_drop  (vrd3_drop),
    .verdicts  (verdicts[3]),
    .drops     (drops[3])
  );

  // DEPTH LANES
  afd_top_depth u_depth (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .dep_valid ({dep3_valid, dep2_valid, dep1_valid, dep0_valid}),
    .dep_queue ('{dep0_queue, dep1_queue, dep2_queue, dep3_queue}),
    .dep_depth ('{dep0_depth, dep1_depth, dep2_depth, dep3_depth}),
    .lane_valid(lane_valid),
    .lane_queue(lane_queue),
    .lane_depth(lane_depth)
  );

  // FAIR-SHARE PARTITION
  afd_fair u_fair (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .scan_in   ('0),
    .scan_out  (partition_scan_out[PORTS]),
    .dep0_valid(lane_valid[0]),
    .dep0_queue(lane_queue[0]),
    .dep0_depth(lane_depth[0]),
    .dep1_valid(lane_valid[1]),
    .dep1_queue(lane_queue[1]),
    .dep1_depth(lane_depth[1]),
    .dep2_valid(lane_valid[2]),
    .dep2_queue(lane_queue[2]),
    .dep2_depth(lane_depth[2]),
    .dep3_valid(lane_valid[3]),
    .dep3_queue(lane_queue[3]),
    .dep3_depth(lane_depth[3]),
    .fs_valid  (fs_valid),
    .fs_queue  (fs_queue),
    .fs_share  (fs_share),
    .cfg_req   (cfg_req[PORTS]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[PORTS]),
    .cfg_rdata (cfg_rdata[PORTS])
  );

  afd_top_broadcast u_broadcast (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .fs_valid  (fs_valid),
    .fs_queue  (fs_queue),
    .fs_share  (fs_share),
    .port_valid(port_fs_valid),
    .port_queue(port_fs_queue),
    .port_share(port_fs_share)
  );

  // REGISTER PORT
  afd_top_crossing_mgmt u_crossing_mgmt (
    .mgmt_clk         (mgmt_clk),
    .mgmt_rst_n       (management_rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .request_level    (request_level),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_wdata    (request_wdata),
    .acknowledge_level(acknowledge_level),
    .busy_level       (busy_level),
    .acknowledge_rdata(acknowledge_rdata)
  );

  afd_top_crossing_core u_crossing_core (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .request_level    (request_level),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_wdata    (request_wdata),
    .acknowledge_level(acknowledge_level),
    .busy_level       (busy_level),
    .acknowledge_rdata(acknowledge_rdata),
    .access_start     (access_start),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata)
  );

  afd_top_registers u_registers (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .access_start      (access_start),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .epoch             (epoch),
    .verdicts          (verdicts),
    .drops             (drops),
    .epoch_cycles      (epoch_cycles),
    .sample_probability(sample_probability),
    .sample_seed_load  (sample_seed_load),
    .sample_seed       (sample_seed),
    .random_seed_load  (random_seed_load),
    .random_seed       (random_seed),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata)
  );

endmodule
