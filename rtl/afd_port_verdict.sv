// Stage 13 drop compare and stage 14 output register.
module afd_port_verdict
  import afd_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  input  logic                     s12_valid,
  input  logic                     s12_candidate,
  input  logic                     s12_protocol_error,
  input  logic                     s12_queue_error,
  input  logic                     s12_reached,
  input  logic [QUEUE_BITS-1:0]    s12_queue,
  input  logic [HANDLE_BITS-1:0]   s12_handle,

  output logic                     s13_valid,      // counted in stage 14
  output logic                     s13_drop,
  output logic                     s13_protocol_error,
  output logic                     s13_queue_error,
  output logic [QUEUE_BITS-1:0]    s13_queue,

  output logic                     out_valid,
  output logic [HANDLE_BITS-1:0]   out_handle,
  output logic                     out_drop
);

  // STAGE 13
  logic [HANDLE_BITS-1:0] s13_handle;

  always_ff @(posedge clk) begin
    if (reset) begin
      s13_valid <= 1'b0;
      s13_drop <= 1'b0;
      s13_protocol_error <= 1'b0;
      s13_queue_error <= 1'b0;
    end else begin
      s13_valid <= s12_valid;
      s13_drop <= s12_candidate & s12_reached;
      s13_protocol_error <= s12_protocol_error;
      s13_queue_error <= s12_queue_error;
    end
  end

  always_ff @(posedge clk) begin
    s13_queue <= s12_queue;
    s13_handle <= s12_handle;
  end

  // STAGE 14
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_drop <= 1'b0;
    end else begin
      out_valid <= s13_valid;
      out_drop <= s13_drop;
    end
  end

  always_ff @(posedge clk) begin
    out_handle <= s13_handle;
  end

endmodule
