// Loop engine: pass timer, visit order and the loop-state ports.
module afd_fair_engine
  import afd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         control_enable,
  input  logic [15:0]                  loop_cycles,

  input  logic                         init_active,
  input  logic                         init_write,
  input  logic [GLOBAL_QUEUE_BITS-1:0] init_address,
  input  logic                         init_last,
  input  logic                         init_done,

  input  logic                         datapath_busy,
  input  logic                         writeback_valid,
  input  logic                         writeback_last,
  input  logic [GLOBAL_QUEUE_BITS-1:0] writeback_queue,
  input  logic [63:0]                  writeback_word,

  input  logic                         access_read,
  input  logic                         access_write,
  input  logic [GLOBAL_QUEUE_BITS-1:0] access_queue,
  input  logic [SHARE_BITS-1:0]        access_share,

  output logic                         visit_valid,
  output logic [GLOBAL_QUEUE_BITS-1:0] visit_queue,
  output logic                         visit_last,
  output logic [GLOBAL_QUEUE_BITS-1:0] read_queue,
  output logic                         gap_open,
  output logic [15:0]                  pass_count,

  output logic                         state_read_enable,
  output logic [GLOBAL_QUEUE_BITS-1:0] state_read_address,
  output logic                         state_write_enable,
  output logic [GLOBAL_QUEUE_BITS-1:0] state_write_address,
  output logic [63:0]                  state_write_data,
  output logic [63:0]                  state_write_mask
);

  localparam logic [63:0] SHARE_MASK = {{SHARE_BITS{1'b1}}, {DEPTH_BITS{1'b0}}, {FRACTION_BITS{1'b1}}};

  logic [15:0]           timer;
  logic                  start;
  logic [1:0]            visit_port;
  logic [QUEUE_BITS-1:0] visit_local;

  // PASS TIMER
  // Pass 0 starts at the edge of the last initialisation write, later passes
  // every LOOP_CYCLES, taken at each start.
  assign start = init_last || (init_done && timer == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= '0;
    end else if (start) begin
      timer <= loop_cycles - 16'd1;
    end else if (init_done) begin
      timer <= timer - 16'd1;
    end
  end

  // VISIT ORDER
  assign visit_queue = {visit_port, visit_local};
  assign visit_last = visit_port == 2'(PORTS - 1) && visit_local == QUEUE_BITS'(QUEUES_PER_PORT - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_valid <= 1'b0;
      visit_port <= '0;
      visit_local <= '0;
    end else if (start && control_enable) begin
      visit_valid <= 1'b1;
      visit_port <= '0;
      visit_local <= '0;
    end else if (visit_valid) begin
      if (visit_last) begin
        visit_valid <= 1'b0;
      end
      if (visit_local == QUEUE_BITS'(QUEUES_PER_PORT - 1)) begin
        visit_local <= '0;
        visit_port <= visit_port + 1'b1;
      end else begin
        visit_local <= visit_local + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_count <= '0;
    end else if (writeback_valid && writeback_last) begin
      pass_count <= pass_count + 1'b1;
    end
  end

  // REGISTER GAP
  // Accesses act only at an edge that is not a pass start and while no visit
  // is in the pipeline, so a pass never meets a register change.
  assign gap_open = init_done && !visit_valid && !datapath_busy && !(timer == '0 && control_enable);

  // LOOP-STATE PORTS
  // Visits and register accesses never share a cycle, nor do the three writers.
  assign read_queue = visit_valid ? visit_queue : access_queue;
  assign state_read_enable = visit_valid || access_read;
  assign state_read_address = read_queue;

  // The data and mask selects come from flops alone, because the enable of the
  // first initialisation write is decoded from the reset in the same cycle.
  assign state_write_enable = init_write || writeback_valid || access_write;
  assign state_write_address = init_active ? init_address : (writeback_valid ? writeback_queue : access_queue);
  assign state_write_data[63:LOOP_SHARE_LSB] = writeback_valid ? writeback_word[63:LOOP_SHARE_LSB]
                                                               : (init_active ? SHARE_MAX_RESET : access_share);
  assign state_write_data[LOOP_SHARE_LSB-1:0] = writeback_valid ? writeback_word[LOOP_SHARE_LSB-1:0] : '0;
  assign state_write_mask = writeback_valid || init_active ? '1 : SHARE_MASK;

endmodule
