// Core side of the register-port handshake.
module afd_top_crossing_core (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request_level,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_wdata,
  output logic        acknowledge_level,
  output logic        busy_level,
  output logic [31:0] acknowledge_rdata,

  output logic        access_start,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic request_sync;
  logic start;

  afd_sync u_request_sync (
    .clk(clk),
    .d  (request_level),
    .q  (request_sync)
  );

  assign start = request_sync && !acknowledge_level && !busy_level;

  // ACCESS IN FLIGHT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_level <= 1'b0;
      access_start <= 1'b0;
    end else begin
      access_start <= start;
      if (start) begin
        busy_level <= 1'b1;
      end else if (access_done) begin
        busy_level <= 1'b0;
      end
    end
  end

  // The request bundle is stable while its level is up, so it is taken once
  // the synchronized level is seen.
  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= request_write;
      access_address <= request_address;
      access_wdata <= request_wdata;
    end
  end

  // ACKNOWLEDGE
  // The core reset clears the acknowledge and its data only once the request
  // has fallen, so that an answer already raised survives the reset.
  always_ff @(posedge clk) begin
    if (!request_sync) begin
      acknowledge_level <= 1'b0;
      if (!rst_n) begin
        acknowledge_rdata <= '0;
      end
    end else if (rst_n && access_done) begin
      acknowledge_level <= 1'b1;
      acknowledge_rdata <= access_rdata;
    end
  end

endmodule
