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
  // Each group of four queues shares a gated clock, which rises only for a
  // lane report of one of its queues or for the reset. Each entry keeps its
  // own load, and lanes are applied in ascending order, so the highest lane
  // on a queue wins.
  localparam int GROUP_QUEUES = 4;

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    for (genvar group = 0; group < QUEUES_PER_PORT / GROUP_QUEUES; group++) begin : g_group
      logic [PORTS-1:0]      hit;
      logic                  enable;
      logic                  group_clk;
      logic [DEPTH_BITS-1:0] value [GROUP_QUEUES];

      for (genvar lane = 0; lane < PORTS; lane++) begin : g_lane
        assign hit[lane] = lane_valid[lane] && lane_queue[lane][5:2] == 4'(port * 4 + group);
      end

      assign enable = !rst_n || |hit;

      afd_clock_gate u_gate (
        .clk      (clk),
        .enable   (enable),
        .scan_en  (scan_en),
        .gated_clk(group_clk)
      );

      always_ff @(posedge group_clk) begin
        for (int entry = 0; entry < GROUP_QUEUES; entry++) begin
          if (!rst_n) begin
            value[entry] <= '0;
          end else begin
            for (int lane = 0; lane < PORTS; lane++) begin
              if (lane_valid[lane] && lane_queue[lane] == GLOBAL_QUEUE_BITS'(port * 16 + group * GROUP_QUEUES + entry)) begin
                value[entry] <= lane_depth[lane];
              end
            end
          end
        end
      end

      for (genvar entry = 0; entry < GROUP_QUEUES; entry++) begin : g_entry
        assign depth[port][group * GROUP_QUEUES + entry] = value[entry];
      end
    end
  end

  assign read_depth = depth[read_queue[5:4]][read_queue[3:0]];

endmodule
