// Spine register of the fair-share broadcast, decoded to the owning port.
module afd_top_broadcast
  import afd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         fs_valid,
  input  logic [GLOBAL_QUEUE_BITS-1:0] fs_queue,
  input  logic [SHARE_BITS-1:0]        fs_share,
  output logic [PORTS-1:0]             port_valid,
  output logic [QUEUE_BITS-1:0]        port_queue,
  output logic [SHARE_BITS-1:0]        port_share
);

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (!rst_n) begin
        port_valid[port] <= 1'b0;
      end else begin
        port_valid[port] <= fs_valid && fs_queue[GLOBAL_QUEUE_BITS-1:QUEUE_BITS] == 2'(port);
      end
    end
    port_queue <= fs_queue[QUEUE_BITS-1:0];
    port_share <= fs_share;
  end

endmodule
