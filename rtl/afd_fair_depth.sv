// Depth-lane input registers and the latest-depth array.
module afd_fair_depth
  import afd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [PORTS-1:0]             dep_valid,
  input  logic [GLOBAL_QUEUE_BITS-1:0] dep_queue [PORTS],
  input  logic [DEPTH_BITS-1:0]        dep_depth [PORTS],
  input  logic [GLOBAL_QUEUE_BITS-1:0] read_queue,
  output logic [DEPTH_BITS-1:0]        read_depth
);

  logic [PORTS-1:0]             lane_valid;
  logic [GLOBAL_QUEUE_BITS-1:0] lane_queue [PORTS];
  logic [DEPTH_BITS-1:0]        lane_depth [PORTS];
  logic [DEPTH_BITS-1:0]        depth [PORTS][QUEUES_PER_PORT];

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    lane_valid <= dep_valid;
    lane_queue <= dep_queue;
    lane_depth <= dep_depth;
  end

  // LATEST-DEPTH ARRAY
  // Each entry runs on its own gated clock, which rises only for a report of
  // its queue or for the reset.
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    for (genvar queue = 0; queue < QUEUES_PER_PORT; queue++) begin : g_queue
      logic [PORTS-1:0]      hit;
      logic                  enable;
      logic                  entry_clk;
      logic [DEPTH_BITS-1:0] report;
      logic [DEPTH_BITS-1:0] value;

      for (genvar lane = 0; lane < PORTS; lane++) begin : g_lane
        assign hit[lane] = lane_valid[lane] && lane_queue[lane] == GLOBAL_QUEUE_BITS'(port * 16 + queue);
      end

      // Lanes are applied in ascending order, so the highest lane on a queue
      // wins. Without a report for this queue the data stays at zero, so the
      // entry's data pins do not follow the lanes.
      always_comb begin
        report = '0;
        for (int lane = 0; lane < PORTS; lane++) begin
          if (hit[lane]) begin
            report = lane_depth[lane];
          end
        end
      end

      assign enable = !rst_n || |hit;

      afd_clock_gate u_gate (
        .clk      (clk),
        .enable   (enable),
        .scan_en  (scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= rst_n ? report : '0;
      end

      assign depth[port][queue] = value;
    end
  end

  assign read_depth = depth[read_queue[5:4]][read_queue[3:0]];

endmodule
