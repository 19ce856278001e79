// Output registers of the share broadcast.
module afd_fair_broadcast
  import afd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         writeback_valid,
  input  logic [GLOBAL_QUEUE_BITS-1:0] writeback_queue,
  input  logic [SHARE_BITS-1:0]        writeback_share,
  output logic                         fs_valid,
  output logic [GLOBAL_QUEUE_BITS-1:0] fs_queue,
  output logic [SHARE_BITS-1:0]        fs_share
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fs_valid <= 1'b0;
    end else begin
      fs_valid <= writeback_valid;
    end
    fs_queue <= writeback_queue;
    fs_share <= writeback_share;
  end

endmodule
