// Management side of the register port and its four-phase handshake.
module afd_top_crossing_mgmt (
  input  logic        mgmt_clk,
  input  logic        mgmt_rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request_level,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge_level,
  input  logic        busy_level,
  input  logic [31:0] acknowledge_rdata
);

  logic        pin_req;
  logic        pin_write;
  logic [15:0] pin_addr;
  logic [31:0] pin_wdata;
  logic        acknowledge_sync;
  logic        busy_sync;
  logic        raise;
  logic        answer;

  // PIN REGISTERS
  always_ff @(posedge mgmt_clk) begin
    pin_req <= reg_req;
    pin_write <= reg_write;
    pin_addr <= reg_addr;
    pin_wdata <= reg_wdata;
  end

  // CORE LEVELS
  afd_sync u_acknowledge_sync (
    .clk(mgmt_clk),
    .d  (acknowledge_level),
    .q  (acknowledge_sync)
  );

  afd_sync u_busy_sync (
    .clk(mgmt_clk),
    .d  (busy_level),
    .q  (busy_sync)
  );

  // HANDSHAKE
  // A request is raised only while the core shows neither acknowledge nor busy,
  // so an access left behind by a management reset never answers the next one.
  assign raise = !request_level && pin_req && !acknowledge_sync && !busy_sync;
  assign answer = request_level && acknowledge_sync;

  always_ff @(posedge mgmt_clk) begin
    if (!mgmt_rst_n) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (raise) begin
        request_level <= 1'b1;
      end else if (answer) begin
        request_level <= 1'b0;
      end
      reg_ack <= answer;
      reg_rdata <= answer ? acknowledge_rdata : 32'h0;
    end
  end

  // The access is held stable for the core while the request level is up.
  always_ff @(posedge mgmt_clk) begin
    if (raise) begin
      request_write <= pin_write;
      request_address <= pin_addr;
      request_wdata <= pin_wdata;
    end
  end

endmodule
