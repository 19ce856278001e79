// Register access on the configuration bus.
module afd_port_config
  import afd_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  cfg_req,
  input  logic                  cfg_write,
  input  logic [11:0]           cfg_addr,
  output logic                  cfg_ack,
  output logic [31:0]           cfg_rdata,

  input  logic                  sweep_done,
  input  logic [SET_BITS-1:0]   scrub_position  [WAYS],
  input  logic [31:0]           protocol_errors,
  input  logic [31:0]           queue_errors,
  input  logic [SHARE_BITS-1:0] fair_share      [QUEUES_PER_PORT],
  input  logic [31:0]           packets         [QUEUES_PER_PORT],
  input  logic [31:0]           drops           [QUEUES_PER_PORT]
);

  // BUS INPUT
  logic        request;
  logic        write;
  logic [11:0] address;
  logic        bus_clk;

  afd_clock_gate u_bus_gate (
    .clk      (clk),
    .enable   (cfg_req),
    .scan_en  (scan_en),
    .gated_clk(bus_clk)
  );

  always_ff @(posedge clk) begin
    request <= cfg_req;
  end

  always_ff @(posedge bus_clk) begin
    write <= cfg_write;
    address <= cfg_addr;
  end

  // READ DATA
  // Every register here is read-only, so a write is only acknowledged.
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (address == PORT_STATUS) begin
      read_value = {31'b0, sweep_done};
    end
    for (int way = 0; way < WAYS; way++) begin
      if (address == PORT_SCRUB_POSITION + 12'(way)) begin
        read_value = {{(32 - SET_BITS){1'b0}}, scrub_position[way]};
      end
    end
    if (address == PORT_PROTOCOL_ERRORS) begin
      read_value = protocol_errors;
    end
    if (address == PORT_QUEUE_ERRORS) begin
      read_value = queue_errors;
    end
    for (int queue = 0; queue < QUEUES_PER_PORT; queue++) begin
      if (address == PORT_FAIR_SHARE + 12'(queue)) begin
        read_value = {{(32 - SHARE_BITS){1'b0}}, fair_share[queue]};
      end
      if (address == PORT_PACKETS + 12'(queue)) begin
        read_value = packets[queue];
      end
      if (address == PORT_DROPS + 12'(queue)) begin
        read_value = drops[queue];
      end
    end
  end

  // RESPONSE
  // The read data changes only in the cycle after a request, to its value,
  // and in the cycle after that, back to 0.
  logic response_enable;
  logic response_clk;

  assign response_enable = reset | request | cfg_ack;

  afd_clock_gate u_response_gate (
    .clk      (clk),
    .enable   (response_enable),
    .scan_en  (scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= request;
    end
  end

  always_ff @(posedge response_clk) begin
    if (reset) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= (request & ~write) ? read_value : '0;
    end
  end

endmodule
