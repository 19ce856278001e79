// Depth-lane pin registers toward the fair-share partition.
module afd_top_depth
  import afd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [PORTS-1:0]             dep_valid,
  input  logic [GLOBAL_QUEUE_BITS-1:0] dep_queue [PORTS],
  input  logic [DEPTH_BITS-1:0]        dep_depth [PORTS],
  output logic [PORTS-1:0]             lane_valid,
  output logic [GLOBAL_QUEUE_BITS-1:0] lane_queue [PORTS],
  output logic [DEPTH_BITS-1:0]        lane_depth [PORTS]
);

  logic [PORTS-1:0] pin_valid;
  logic             pin_enabled;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    pin_valid <= dep_valid;
    lane_queue <= dep_queue;
    lane_depth <= dep_depth;
    pin_enabled <= rst_n;
  end

  // A report sampled while the core was in reset is dropped here.
  assign lane_valid = pin_valid & {PORTS{pin_enabled}};

endmodule
