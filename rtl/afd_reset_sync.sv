// Reset synchronizer whose output asserts and releases on a clock edge.
module afd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic sync_rst_n
);

  logic first;
  logic second;
  logic third;

  // ASYNCHRONOUS STAGES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // The two plain stages delay the assertion by two edges as well, so that the
  // reset seen by the logic is a timed synchronous signal in both directions.
  always_ff @(posedge clk) begin
    third <= second;
    sync_rst_n <= third;
  end

endmodule
