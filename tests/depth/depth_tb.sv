// Depth lanes into the latest-depth array, read back as DEPTH[g].
`timescale 1ns/1ps

module depth_tb;

  import afd_pkg::*;

  localparam real MGMT_PERIOD = 4.0;
  localparam int RESET_CYCLES = 24;
  localparam int ACK_LIMIT = 400;                  // mgmt_clk cycles, more than one pass
  localparam int CYCLE_LIMIT = 40000;
  localparam int ERROR_LIMIT = 20;
  localparam int PHASES = 4;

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

  initial begin
    cycle = 0;
    forever @(posedge clk) cycle++;
  end

  // DEVICE UNDER TEST
  logic rst_n;
  logic mgmt_rst_n;
  logic [PORTS-1:0] dep_valid;
  logic [PORTS-1:0][GLOBAL_QUEUE_BITS-1:0] dep_queue;
  logic [PORTS-1:0][DEPTH_BITS-1:0] dep_depth;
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
    .dep0_valid(dep_valid[0]),
    .dep0_queue(dep_queue[0]),
    .dep0_depth(dep_depth[0]),
    .dep1_valid(dep_valid[1]),
    .dep1_queue(dep_queue[1]),
    .dep1_depth(dep_depth[1]),
    .dep2_valid(dep_valid[2]),
    .dep2_queue(dep_queue[2]),
    .dep2_depth(dep_depth[2]),
    .dep3_valid(dep_valid[3]),
    .dep3_queue(dep_queue[3]),
    .dep3_depth(dep_depth[3]),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // REPORTING
  int errors;
  int checks;
  string phase_name;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR cycle %0d, %s: %s", cycle, phase_name, message);
    if (errors == ERROR_LIMIT) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  // WATCHDOG
  initial begin
    wait (cycle > CYCLE_LIMIT);
    $display("ERROR watchdog: still running at cycle %0d in %s", cycle, phase_name);
    $display("BENCH FAIL");
    $finish;
  end

  // EXPECTED DEPTHS
  // Updated from the lanes as they are driven, lanes in ascending order, so
  // the highest lane on a queue wins.
  logic [DEPTH_BITS-1:0] expected [QUEUES];

  task automatic drive_lanes(input logic [PORTS-1:0] valid,
                             input logic [PORTS-1:0][GLOBAL_QUEUE_BITS-1:0] queue,
                             input logic [PORTS-1:0][DEPTH_BITS-1:0] depth);
    @(negedge clk);
    dep_valid = valid;
    dep_queue = queue;
    dep_depth = depth;
    for (int lane = 0; lane < PORTS; lane++)
      if (valid[lane])
        expected[queue[lane]] = depth[lane];
  endtask

  // Lanes off, with the queue and depth of the last cycle left on the pins.
  task automatic lanes_idle(input int cycles);
    @(negedge clk);
    dep_valid = '0;
    repeat (cycles) @(negedge clk);
  endtask

  // REGISTER PORT
  // The next request is raised in the cycle after reg_ack when reads follow
  // each other without a wait.
  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    int waited;
    reg_req = 1;
    reg_write = 0;
    reg_addr = address;
    reg_wdata = $urandom;
    waited = 0;
    do begin
      @(negedge mgmt_clk);
      waited++;
      if ($isunknown(reg_ack))
        fail($sformatf("reg_ack unknown for address %h", address));
      if (waited > ACK_LIMIT) begin
        $display("ERROR cycle %0d, %s: no reg_ack for address %h", cycle, phase_name, address);
        $display("BENCH FAIL");
        $finish;
      end
    end while (reg_ack !== 1'b1);
    data = reg_rdata;
    reg_req = 0;
  endtask

  task automatic check_depths();
    logic [31:0] value;
    @(negedge mgmt_clk);
    for (int queue = 0; queue < QUEUES; queue++) begin
      register_read(FAIR_BASE + FAIR_DEPTH + 16'(queue), value);
      checks++;
      if (value !== 32'(expected[queue]))
        fail($sformatf("DEPTH[%0d] reads %h, expected %h", queue, value, expected[queue]));
    end
  endtask

  // PATTERNS
  // Each queue carries its number, so a read of the wrong entry shows, and
  // the phases give every bit both values. No phase value is zero.
  function automatic logic [DEPTH_BITS-1:0] phase_value(input int phase, input int queue);
    logic [5:0] number;
    logic [DEPTH_BITS-1:0] value;
    number = 6'(queue);
    if (phase < 2)
      value = {2'b10, number, ~number, number};
    else
      value = {~number, number, 2'b01, ~number};
    return phase % 2 == 1 ? ~value : value;
  endfunction

  // In phase k the highest valid lane on queue g is lane (g + k) mod 4, so
  // every lane wins on every queue once. The lanes below it report the same
  // queue with other depths, except that lane 0 under lane 3 reports a queue
  // further on, which a later cycle of the phase overwrites. The lanes above
  // it carry the queue with another depth and valid low.
  task automatic report_phase(input int phase);
    logic [PORTS-1:0] valid;
    logic [PORTS-1:0][GLOBAL_QUEUE_BITS-1:0] queue;
    logic [PORTS-1:0][DEPTH_BITS-1:0] depth;
    int winner;
    for (int target = 0; target < QUEUES; target++) begin
      winner = (target + phase) % PORTS;
      for (int lane = 0; lane < PORTS; lane++) begin
        valid[lane] = lane <= winner;
        queue[lane] = GLOBAL_QUEUE_BITS'(target);
        depth[lane] = lane == winner ? phase_value(phase, target) : ~phase_value(phase, target) ^ DEPTH_BITS'(lane);
      end
      if (winner == 3 && target + 5 < QUEUES)
        queue[0] = GLOBAL_QUEUE_BITS'(target + 5);
      drive_lanes(valid, queue, depth);
    end
    lanes_idle(8);
  endtask

  // Lane L reports queue 16L + 5 in every cycle from four cycles before
  // rst_n falls to two cycles after, so that reports meet the reset's first
  // edge at the array. No report may outlast the reset.
  task automatic reset_during_reports();
    logic [PORTS-1:0][GLOBAL_QUEUE_BITS-1:0] queue;
    logic [PORTS-1:0][DEPTH_BITS-1:0] depth;
    for (int lane = 0; lane < PORTS; lane++) begin
      queue[lane] = GLOBAL_QUEUE_BITS'(16 * lane + 5);
      depth[lane] = phase_value(lane, int'(queue[lane]));
    end
    repeat (4) drive_lanes('1, queue, depth);
    rst_n = 0;
    repeat (2) drive_lanes('1, queue, depth);
    lanes_idle(2);
    rst_n = 1;
    foreach (expected[entry])
      expected[entry] = '0;
  endtask

  // TEST
  initial begin
    errors = 0;
    checks = 0;
    phase_name = "reset";
    rst_n = 0;
    mgmt_rst_n = 0;
    dep_valid = '0;
    dep_queue = '0;
    dep_depth = '0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = '0;
    reg_wdata = '0;
    foreach (expected[queue])
      expected[queue] = '0;
    repeat (6) @(negedge mgmt_clk);
    mgmt_rst_n = 1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1;

    // AFTER THE FIRST RESET
    phase_name = "after reset";
    check_depths();

    // EVERY LANE ON EVERY QUEUE
    for (int phase = 0; phase < PHASES; phase++) begin
      phase_name = $sformatf("phase %0d", phase);
      report_phase(phase);
      check_depths();
    end

    // SECOND RESET DURING REPORTS
    phase_name = "second reset";
    reset_during_reports();
    check_depths();

    $display("%0d depth reads checked, %0d cycles", checks, cycle);
    if (errors > 0)
      $display("BENCH FAIL: %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
