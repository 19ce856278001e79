// Core side of the register-port handshake.
module afd_top_crossing_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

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
  logic access_clk;
  logic answer_enable;
  logic answer_clk;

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
  afd_clock_gate u_access_gate (
    .clk      (clk),
    .enable   (start),
    .scan_en  (scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= request_write;
    access_address <= request_address;
    access_wdata <= request_wdata;
  end

  // ACKNOWLEDGE
  // The core reset clears the acknowledge and its data only once the request
  // has fallen, so that an answer already raised survives the reset. The data
  // loads on a clock gated by those two cases.
  always_ff @(posedge clk) begin
    if (!request_sync) begin
      acknowledge_level <= 1'b0;
    end else if (rst_n && access_done) begin
      acknowledge_level <= 1'b1;
    end
  end

  assign answer_enable = request_sync ? rst_n & access_done : ~rst_n;

  afd_clock_gate u_answer_gate (
    .clk      (clk),
    .enable   (answer_enable),
    .scan_en  (scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    acknowledge_rdata <= request_sync ? access_rdata : '0;
  end

endmodule
