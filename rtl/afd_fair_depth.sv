// Depth-lane input registers and the latest-depth array.
module afd_fair_depth
  import afd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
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
  // Lanes are applied in ascending order, so the highest lane on a queue wins.
  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      for (int queue = 0; queue < QUEUES_PER_PORT; queue++) begin
        if (!rst_n) begin
          depth[port][queue] <= '0;
        end else begin
          for (int lane = 0; lane < PORTS; lane++) begin
            if (lane_valid[lane] && lane_queue[lane] == GLOBAL_QUEUE_BITS'(port * 16 + queue)) begin
              depth[port][queue] <= lane_depth[lane];
            end
          end
        end
      end
    end
  end

  assign read_depth = depth[read_queue[5:4]][read_queue[3:0]];

endmodule
