// Register reset values and lower bounds of afd_top, read at the register port.
`timescale 1ns/1ps

module register_table_tb;

  import afd_pkg::PORTS, afd_pkg::QUEUES_PER_PORT, afd_pkg::SCAN_CHAINS, afd_pkg::HANDLE_BITS;

  localparam real MGMT_PERIOD = 4.0;
  localparam int CYCLE_LIMIT = 120000;
  localparam int ERROR_LIMIT = 20;
  localparam int ACK_LIMIT = 2000;                 // clk cycles that one access may take
  localparam int EPOCH_READ_LIMIT = 4000;          // EPOCH is read before the first tick, at r + 4,098

  // REGISTER TABLES
  // Addresses and values are literals, because the model takes its constants from the design's package and
  // would follow a wrong one.
  localparam logic [31:0] ID = 32'hAFD0_0100 | 32'(QUEUES_PER_PORT);
  localparam logic [31:0] EPOCH_CYCLES = 32'd4096;
  localparam logic [31:0] SAMPLE_PROBABILITY = 32'h0000_0400;
  localparam logic [31:0] SAMPLE_SEED [4] = '{32'h1357_9BDF, 32'h2468_ACE1, 32'h0F1E_2D3C, 32'h4B5A_6978};
  localparam logic [31:0] RANDOM_SEED [4] = '{32'h9E37_79B9, 32'h7F4A_7C15, 32'h85EB_CA6B, 32'hC2B2_AE35};
  localparam logic [31:0] SHARE_ALL_ONES = 32'h00FF_FFFF;
  localparam logic [31:0] LOOP_CYCLES = 32'd256;
  localparam logic [11:0] PORT_UNMAPPED [7] = '{12'h001, 12'h003, 12'h00A, 12'h00F, 12'h0FF, 12'h400, 12'hFFF};

  // CLOCKS
  real clk_period;
  logic clk;
  logic mgmt_clk;
  int cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.84;
    clk = 0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    mgmt_clk = 0;
    #(0.37);
    forever #(MGMT_PERIOD / 2.0) mgmt_clk = ~mgmt_clk;
  end

  // DEVICE UNDER TEST
  // No descriptor or depth report is sent, so every counter and depth keeps its reset value.
  logic rst_n;
  logic mgmt_rst_n;
  logic [PORTS-1:0] vrd_valid;
  logic [PORTS-1:0][HANDLE_BITS-1:0] vrd_handle;
  logic [PORTS-1:0] vrd_drop;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  afd_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .mgmt_clk(mgmt_clk),
    .mgmt_rst_n(mgmt_rst_n),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .dsc0_valid(1'b0),
    .dsc0_tuple('0),
    .dsc0_length('0),
    .dsc0_queue('0),
    .dsc0_handle('0),
    .dsc1_valid(1'b0),
    .dsc1_tuple('0),
    .dsc1_length('0),
    .dsc1_queue('0),
    .dsc1_handle('0),
    .dsc2_valid(1'b0),
    .dsc2_tuple('0),
    .dsc2_length('0),
    .dsc2_queue('0),
    .dsc2_handle('0),
    .dsc3_valid(1'b0),
    .dsc3_tuple('0),
    .dsc3_length('0),
    .dsc3_queue('0),
    .dsc3_handle('0),
    .vrd0_valid(vrd_valid[0]),
    .vrd0_handle(vrd_handle[0]),
    .vrd0_drop(vrd_drop[0]),
    .vrd1_valid(vrd_valid[1]),
    .vrd1_handle(vrd_handle[1]),
    .vrd1_drop(vrd_drop[1]),
    .vrd2_valid(vrd_valid[2]),
    .vrd2_handle(vrd_handle[2]),
    .vrd2_drop(vrd_drop[2]),
    .vrd3_valid(vrd_valid[3]),
    .vrd3_handle(vrd_handle[3]),
    .vrd3_drop(vrd_drop[3]),
    .dep0_valid(1'b0),
    .dep0_queue('0),
    .dep0_depth('0),
    .dep1_valid(1'b0),
    .dep1_queue('0),
    .dep1_depth('0),
    .dep2_valid(1'b0),
    .dep2_queue('0),
    .dep2_depth('0),
    .dep3_valid(1'b0),
    .dep3_queue('0),
    .dep3_depth('0),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // REPORTING
  string test_name;
  int errors;
  int checks;
  int release_edge;
  bit reset_seen_high;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == ERROR_LIMIT) begin
      $display("BENCH FAIL register_table %s: too many errors", test_name);
      $finish;
    end
  endfunction

  // Edge n + 1 samples cycle n, so the release edge r is one past the first cycle with rst_n high.
  initial begin
    cycle = 0;
    reset_seen_high = 0;
    release_edge = -1;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && !reset_seen_high) begin
      reset_seen_high = 1;
      release_edge = cycle + 1;
    end
    cycle = cycle + 1;
  end

  initial begin
    forever begin
      @(posedge clk);
      if (cycle > CYCLE_LIMIT) begin
        $display("ERROR watchdog: still running at cycle %0d", cycle);
        $display("BENCH FAIL register_table %s", test_name);
        $finish;
      end
    end
  end

  // NO VERDICTS
  always @(negedge clk) begin
    if (reset_seen_high && cycle > release_edge + 2 && vrd_valid !== '0)
      fail($sformatf("verdict valid %b with no descriptor sent", vrd_valid));
  end

  // REGISTER PORT
  bit host_busy;
  bit host_done;
  logic [31:0] host_rdata;
  int host_start;

  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data);
    @(negedge mgmt_clk);
    reg_req = 1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    host_done = 0;
    host_busy = 1;
    host_start = cycle;
    wait (host_done);
  endtask

  always @(negedge mgmt_clk) begin
    if (host_busy && $isunknown(reg_ack))
      fail($sformatf("reg_ack unknown during the access to %h", reg_addr));
    if (host_busy && reg_ack === 1'b1) begin
      host_rdata = reg_rdata;
      reg_req = 0;
      host_busy = 0;
      host_done = 1;
    end else if (host_busy && cycle - host_start > ACK_LIMIT) begin
      fail($sformatf("no reg_ack for %h within %0d cycles", reg_addr, ACK_LIMIT));
      $display("BENCH FAIL register_table %s", test_name);
      $finish;
    end else if (!host_busy && reg_ack === 1'b1) begin
      fail("reg_ack with no request");
    end
  end

  // Only the bits in mask are compared.
  task automatic expect_read(input string name, input logic [15:0] address, input logic [31:0] value,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    register_access(0, address, 0);
    checks++;
    if ((host_rdata & mask) !== (value & mask))
      fail($sformatf("%s at %h reads %h, the register table gives %h (bits %h)", name, address, host_rdata,
                     value, mask));
  endtask

  function automatic logic [15:0] port_address(input int p, input logic [11:0] offset);
    return 16'h1000 + 16'(p) * 16'h1000 + {4'h0, offset};
  endfunction

  function automatic logic [15:0] fair_address(input logic [11:0] offset);
    return 16'h5000 + {4'h0, offset};
  endfunction

  // RESET VALUES
  task automatic top_registers();
    expect_read("EPOCH", 16'h0002, 32'h0);
    if (cycle > release_edge + EPOCH_READ_LIMIT)
      fail($sformatf("bench: EPOCH read at r + %0d, too late to expect epoch 0", cycle - release_edge));
    expect_read("ID", 16'h0000, ID);
    expect_read("EPOCH_CYCLES", 16'h0001, EPOCH_CYCLES);
    expect_read("SAMPLE_PROBABILITY", 16'h0003, SAMPLE_PROBABILITY);
    for (int p = 0; p < 4; p++) begin
      expect_read($sformatf("SAMPLE_SEED[%0d]", p), 16'h0004 + 16'(p), SAMPLE_SEED[p]);
      expect_read($sformatf("RANDOM_SEED[%0d]", p), 16'h0008 + 16'(p), RANDOM_SEED[p]);
      expect_read($sformatf("VERDICTS[%0d]", p), 16'h0010 + 16'(p), 32'h0);
      expect_read($sformatf("DROPS[%0d]", p), 16'h0014 + 16'(p), 32'h0);
    end
    for (int offset = 'h00C; offset < 'h010; offset++)
      expect_read("unmapped", 16'(offset), 32'h0);
    for (int offset = 'h018; offset < 'h020; offset++)
      expect_read("unmapped", 16'(offset), 32'h0);
    expect_read("unmapped", 16'h00FF, 32'h0);
    expect_read("unmapped", 16'h0FFF, 32'h0);
  endtask

  // LOWER BOUNDS
  // A write to afd_fair lands in whichever gap between passes comes first, and the read waits for the next one.
  task automatic lower_bounds();
    register_access(1, 16'h0001, 32'hFF00_0005);
    expect_read("EPOCH_CYCLES after a write of 5", 16'h0001, 32'd1024);
    register_access(1, 16'h0001, 32'd1023);
    expect_read("EPOCH_CYCLES after a write of 1,023", 16'h0001, 32'd1024);
    register_access(1, 16'h0001, 32'd1025);
    expect_read("EPOCH_CYCLES after a write of 1,025", 16'h0001, 32'd1025);
    register_access(1, fair_address(12'h001), 32'hFFFF_0003);
    expect_read("LOOP_CYCLES after a write of 3", fair_address(12'h001), 32'd128);
    register_access(1, fair_address(12'h001), 32'd127);
    expect_read("LOOP_CYCLES after a write of 127", fair_address(12'h001), 32'd128);
    register_access(1, fair_address(12'h001), 32'd129);
    expect_read("LOOP_CYCLES after a write of 129", fair_address(12'h001), 32'd129);
  endtask

  // STATUS and SCRUB_POSITION are left out, because the sweep ends and the scrubbers move during the reads.
  task automatic port_registers(input int p);
    expect_read($sformatf("port %0d PROTOCOL_ERRORS", p), port_address(p, 12'h008), 32'h0);
    expect_read($sformatf("port %0d QUEUE_ERRORS", p), port_address(p, 12'h009), 32'h0);
    for (int q = 0; q < QUEUES_PER_PORT; q++) begin
      expect_read($sformatf("port %0d FAIR_SHARE[%0d]", p, q), port_address(p, 12'h100 + 12'(q)), SHARE_ALL_ONES);
      expect_read($sformatf("port %0d PACKETS[%0d]", p, q), port_address(p, 12'h200 + 12'(q)), 32'h0);
      expect_read($sformatf("port %0d DROPS[%0d]", p, q), port_address(p, 12'h300 + 12'(q)), 32'h0);
    end
    foreach (PORT_UNMAPPED[i])
      expect_read($sformatf("port %0d unmapped", p), port_address(p, PORT_UNMAPPED[i]), 32'h0);
  endtask

  // The pass count in STATUS bits 31:16 runs during the reads.
  task automatic fair_registers();
    expect_read("CONTROL", fair_address(12'h000), 32'h1);
    expect_read("LOOP_CYCLES", fair_address(12'h001), LOOP_CYCLES);
    expect_read("KI", fair_address(12'h002), 32'h0);
    expect_read("KP", fair_address(12'h003), 32'h0);
    expect_read("SHARE_MIN", fair_address(12'h004), 32'h0);
    expect_read("SHARE_MAX", fair_address(12'h005), SHARE_ALL_ONES);
    expect_read("STATUS", fair_address(12'h006), 32'h1, 32'h0000_FFFF);
    for (int p = 0; p < 4; p++)
      for (int q = 0; q < QUEUES_PER_PORT; q++) begin
        logic [11:0] g;
        g = 12'(p * 16 + q);
        expect_read($sformatf("TARGET[%0d]", g), fair_address(12'h100 + g), 32'h0);
        expect_read($sformatf("DEPTH[%0d]", g), fair_address(12'h200 + g), 32'h0);
        expect_read($sformatf("LOOP_SHARE[%0d]", g), fair_address(12'h300 + g), SHARE_ALL_ONES);
        expect_read($sformatf("LOOP_PREVIOUS[%0d]", g), fair_address(12'h400 + g), 32'h0);
      end
    expect_read("unmapped", fair_address(12'h007), 32'h0);
    expect_read("unmapped", fair_address(12'h0FF), 32'h0);
    expect_read("unmapped", fair_address(12'h500), 32'h0);
    expect_read("unmapped", fair_address(12'hFFF), 32'h0);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "reset";
    rst_n = 0;
    mgmt_rst_n = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    host_busy = 0;
    host_done = 0;
    errors = 0;
    checks = 0;

    if (test_name != "reset") begin
      $display("BENCH FAIL register_table: unknown test %s", test_name);
      $finish;
    end

    repeat (6) @(negedge mgmt_clk);
    mgmt_rst_n = 1;
    repeat (24) @(negedge clk);
    rst_n = 1;
    repeat (2) @(negedge clk);

    top_registers();
    for (int p = 0; p < 4; p++)
      port_registers(p);
    fair_registers();
    expect_read("unmapped", 16'h6000, 32'h0);
    expect_read("unmapped", 16'hF000, 32'h0);
    lower_bounds();

    $display("FIGURE cycles %0d", cycle);
    $display("register_table %s: %0d reads checked against the register tables, release edge %0d", test_name,
             checks, release_edge);
    if (errors != 0)
      $display("BENCH FAIL register_table %s: %0d errors", test_name, errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
