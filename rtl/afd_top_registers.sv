// Top register block and the sequencer of the partitions' configuration bus.
module afd_top_registers
  import afd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  access_start,
  input  logic                  access_write,
  input  logic [15:0]           access_address,
  input  logic [31:0]           access_wdata,
  output logic                  access_done,
  output logic [31:0]           access_rdata,

  input  logic [EPOCH_BITS-1:0] epoch,
  input  logic [31:0]           verdicts [PORTS],
  input  logic [31:0]           drops [PORTS],
  output logic [23:0]           epoch_cycles,
  output logic [15:0]           sample_probability,
  output logic [PORTS-1:0]      sample_seed_load,
  output logic [31:0]           sample_seed [PORTS],
  output logic [PORTS-1:0]      random_seed_load,
  output logic [31:0]           random_seed [PORTS],

  output logic [PORTS:0]        cfg_req,              // ports 0 to 3, then afd_fair
  output logic                  cfg_write,
  output logic [11:0]           cfg_addr,
  output logic [31:0]           cfg_wdata,
  input  logic [PORTS:0]        cfg_ack,
  input  logic [31:0]           cfg_rdata [PORTS+1]
);

  localparam int PARTITIONS = PORTS + 1;

  logic [3:0]  block;
  logic [11:0] offset;
  logic        top_access;
  logic        partition_access;
  logic        top_write;
  logic [31:0] top_rdata;
  logic        waiting;
  logic [2:0]  partition;
  logic        selected_ack;
  logic [31:0] selected_rdata;
  logic        partition_ack;
  logic [31:0] partition_rdata;
  logic        settings_enable;
  logic        settings_clk;
  logic        bus_clk;
  logic        answer_enable;
  logic        answer_clk;

  // DECODE
  assign block = access_address[15:12];
  assign offset = access_address[11:0];
  assign top_access = block == 4'd0;
  assign partition_access = block >= 4'd1 && block <= 4'(PARTITIONS);
  assign top_write = access_start && top_access && access_write;

  // TOP REGISTERS
  // The load pulses run on the free clock, since they must fall again. The
  // settings are written rarely, so they share a clock gated by the write and
  // take their reset values through the same enable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_seed_load <= '0;
      random_seed_load <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        sample_seed_load[port] <= top_write && offset == TOP_SAMPLE_SEED + 12'(port) && access_wdata != 32'h0;
        random_seed_load[port] <= top_write && offset == TOP_RANDOM_SEED + 12'(port) && access_wdata != 32'h0;
      end
    end
  end

  assign settings_enable = ~rst_n | top_write;

  afd_clock_gate u_settings_gate (
    .clk      (clk),
    .enable   (settings_enable),
    .scan_en  (scan_en),
    .gated_clk(settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!rst_n) begin
      epoch_cycles <= EPOCH_CYCLES_RESET;
      sample_probability <= SAMPLE_PROBABILITY_RESET;
      sample_seed <= SAMPLE_SEED_RESET;
      random_seed <= RANDOM_SEED_RESET;
    end else begin
      if (offset == TOP_EPOCH_CYCLES) begin
        epoch_cycles <= access_wdata[23:0] < EPOCH_CYCLES_MIN ? EPOCH_CYCLES_MIN : access_wdata[23:0];
      end
      if (offset == TOP_SAMPLE_PROBABILITY) begin
        sample_probability <= access_wdata[15:0];
      end
      // A zero seed would lock its LFSR, so such a write is dropped.
      for (int port = 0; port < PORTS; port++) begin
        if (offset == TOP_SAMPLE_SEED + 12'(port) && access_wdata != 32'h0) begin
          sample_seed[port] <= access_wdata;
        end
        if (offset == TOP_RANDOM_SEED + 12'(port) && access_wdata != 32'h0) begin
          random_seed[port] <= access_wdata;
        end
      end
    end
  end

  always_comb begin
    top_rdata = 32'h0;
    if (offset == TOP_ID) begin
      top_rdata = ID_VALUE;
    end
    if (offset == TOP_EPOCH_CYCLES) begin
      top_rdata = {8'h0, epoch_cycles};
    end
    if (offset == TOP_EPOCH) begin
      top_rdata = {20'h0, epoch};
    end
    if (offset == TOP_SAMPLE_PROBABILITY) begin
      top_rdata = {16'h0, sample_probability};
    end
    for (int port = 0; port < PORTS; port++) begin
      if (offset == TOP_SAMPLE_SEED + 12'(port)) begin
        top_rdata = sample_seed[port];
      end
      if (offset == TOP_RANDOM_SEED + 12'(port)) begin
        top_rdata = random_seed[port];
      end
      if (offset == TOP_VERDICTS + 12'(port)) begin
        top_rdata = verdicts[port];
      end
      if (offset == TOP_DROPS + 12'(port)) begin
        top_rdata = drops[port];
      end
    end
  end

  // CONFIGURATION BUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req <= '0;
      waiting <= 1'b0;
      partition <= '0;
    end else begin
      cfg_req <= '0;
      if (access_start && partition_access) begin
        for (int index = 0; index < PARTITIONS; index++) begin
          cfg_req[index] <= block == 4'(index + 1);
        end
        waiting <= 1'b1;
        partition <= 3'(block - 4'd1);
      end else if (partition_ack) begin
        waiting <= 1'b0;
      end
    end
  end

  afd_clock_gate u_bus_gate (
    .clk      (clk),
    .enable   (access_start),
    .scan_en  (scan_en),
    .gated_clk(bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    cfg_write <= access_write;
    cfg_addr <= offset;
    cfg_wdata <= access_wdata;
  end

  // Only the partition that holds the access is listened to.
  always_comb begin
    selected_ack = 1'b0;
    selected_rdata = 32'h0;
    for (int index = 0; index < PARTITIONS; index++) begin
      if (partition == 3'(index)) begin
        selected_ack = cfg_ack[index];
        selected_rdata = cfg_rdata[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partition_ack <= 1'b0;
    end else begin
      partition_ack <= waiting && selected_ack;
    end
  end

  // The read data is used only in the cycle of partition_ack, so it loads
  // only with the acknowledge that raises it.
  assign answer_enable = waiting & selected_ack;

  afd_clock_gate u_answer_gate (
    .clk      (clk),
    .enable   (answer_enable),
    .scan_en  (scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    partition_rdata <= selected_rdata;
  end

  // COMPLETION
  assign access_done = (access_start && !partition_access) || (waiting && partition_ack);
  assign access_rdata = waiting ? partition_rdata : (top_access && !access_write ? top_rdata : 32'h0);

endmodule
