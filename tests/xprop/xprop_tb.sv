`timescale 1ns/1ps

module xprop_tb;

  import afd_pkg::*;

  localparam real CLK_PERIOD = 0.84;
  localparam real MGMT_PERIOD = 4.0;
  localparam int RESET_CYCLES = 64;                // both resets low from time 0
  localparam int CHECK_FROM = 48;                  // clk cycle from which no control may be unknown
  localparam int IDLE_CYCLES = 400;
  localparam int TRAFFIC_CYCLES = 600;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int MGMT_RESET_CYCLES = 10;           // mgmt_clk cycles
  localparam int ACK_LIMIT = 400;                  // mgmt_clk cycles

  // CLOCKS
  logic clk;
  logic mgmt_clk;
  int cycle;
  int mgmt_cycle;

  initial begin
    clk = 0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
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

  initial begin
    mgmt_cycle = 0;
    forever @(posedge mgmt_clk) mgmt_cycle++;
  end

  // DEVICE UNDER TEST
  logic rst_n;
  logic mgmt_rst_n;
  logic [PORTS-1:0] dsc_valid;
  logic [PORTS-1:0][TUPLE_BITS-1:0] dsc_tuple;
  logic [PORTS-1:0][LENGTH_BITS-1:0] dsc_length;
  logic [PORTS-1:0][QUEUE_BITS-1:0] dsc_queue;
  logic [PORTS-1:0][HANDLE_BITS-1:0] dsc_handle;
  logic [PORTS-1:0] vrd_valid;
  logic [PORTS-1:0][HANDLE_BITS-1:0] vrd_handle;
  logic [PORTS-1:0] vrd_drop;
  logic [PORTS-1:0] dep_valid;
  logic [PORTS-1:0][GLOBAL_QUEUE_BITS-1:0] dep_queue;
  logic [PORTS-1:0][DEPTH_BITS-1:0] dep_depth;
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
    .dsc0_valid(dsc_valid[0]),
    .dsc0_tuple(dsc_tuple[0]),
    .dsc0_length(dsc_length[0]),
    .dsc0_queue(dsc_queue[0]),
    .dsc0_handle(dsc_handle[0]),
    .dsc1_valid(dsc_valid[1]),
    .dsc1_tuple(dsc_tuple[1]),
    .dsc1_length(dsc_length[1]),
    .dsc1_queue(dsc_queue[1]),
    .dsc1_handle(dsc_handle[1]),
    .dsc2_valid(dsc_valid[2]),
    .dsc2_tuple(dsc_tuple[2]),
    .dsc2_length(dsc_length[2]),
    .dsc2_queue(dsc_queue[2]),
    .dsc2_handle(dsc_handle[2]),
    .dsc3_valid(dsc_valid[3]),
    .dsc3_tuple(dsc_tuple[3]),
    .dsc3_length(dsc_length[3]),
    .dsc3_queue(dsc_queue[3]),
    .dsc3_handle(dsc_handle[3]),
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

  // CONTROLS UNDER CHECK
  // The top's control ports and the partitions' control outputs at their
  // instance pins.
  localparam int CORE_CONTROLS = 4 * PORTS + 1 + 2 * (PORTS + 1) + SCAN_CHAINS;

  logic [CORE_CONTROLS-1:0] core_controls;
  string core_names [CORE_CONTROLS];

  always_comb begin
    int index;
    index = 0;
    for (int p = 0; p < PORTS; p++) begin
      core_controls[index++] = vrd_valid[p];
      core_controls[index++] = vrd_drop[p];
      core_controls[index++] = dut.out_valid[p];
      core_controls[index++] = dut.out_drop[p];
    end
    core_controls[index++] = dut.fs_valid;
    for (int p = 0; p <= PORTS; p++) begin
      core_controls[index++] = dut.cfg_ack[p];
      core_controls[index++] = dut.cfg_req[p];
    end
    for (int chain = 0; chain < SCAN_CHAINS; chain++)
      core_controls[index++] = scan_out[chain];
  end

  initial begin
    int index;
    index = 0;
    for (int p = 0; p < PORTS; p++) begin
      core_names[index++] = $sformatf("vrd%0d_valid", p);
      core_names[index++] = $sformatf("vrd%0d_drop", p);
      core_names[index++] = $sformatf("u_port%0d.out_valid", p);
      core_names[index++] = $sformatf("u_port%0d.out_drop", p);
    end
    core_names[index++] = "u_fair.fs_valid";
    for (int p = 0; p <= PORTS; p++) begin
      core_names[index++] = p < PORTS ? $sformatf("u_port%0d.cfg_ack", p) : "u_fair.cfg_ack";
      core_names[index++] = p < PORTS ? $sformatf("u_port%0d.cfg_req", p) : "u_fair.cfg_req";
    end
    for (int chain = 0; chain < SCAN_CHAINS; chain++)
      core_names[index++] = $sformatf("scan_out[%0d]", chain);
  end

  // UNKNOWN MONITOR
  // Core controls are sampled mid-cycle of clk, reg_ack and the read data
  // that it carries mid-cycle of mgmt_clk. Cycles are counted on clk.
  int unknowns;
  int last_unknown;
  string last_unknown_name;
  bit reported [CORE_CONTROLS + 2];

  function automatic void unknown(input int signal, input string name);
    if (cycle >= CHECK_FROM) begin
      unknowns++;
      if (!reported[signal])
        $display("UNKNOWN %s at clk cycle %0d (%0t)", name, cycle, $time);
      reported[signal] = 1;
    end
    if (cycle > last_unknown) begin
      last_unknown = cycle;
      last_unknown_name = name;
    end
  endfunction

  initial begin
    unknowns = 0;
    last_unknown = -1;
    last_unknown_name = "none";
  end

  always @(negedge clk) begin
    for (int signal = 0; signal < CORE_CONTROLS; signal++)
      if ($isunknown(core_controls[signal]))
        unknown(signal, core_names[signal]);
  end

  always @(negedge mgmt_clk) begin
    if ($isunknown(reg_ack))
      unknown(CORE_CONTROLS, "reg_ack");
    else if (reg_ack && $isunknown(reg_rdata))
      unknown(CORE_CONTROLS + 1, "reg_rdata with reg_ack");
  end

  // DESCRIPTORS AND DEPTH REPORTS
  // Data inputs are X whenever their valid is low, so that no don't-care
  // reaches a control. +data_zero drives them 0 instead.
  bit traffic;
  bit data_zero;
  logic [PORTS-1:0] dsc_valid_last;                // a port takes a descriptor at most every other cycle
  int sent [PORTS];
  int verdicts [PORTS];

  function automatic logic [TUPLE_BITS-1:0] flow_tuple(input int port, input int flow);
    logic [31:0] word;
    word = 32'(flow) * 32'h9E37_79B9 ^ 32'h5BD1_E995;
    return (TUPLE_BITS'(port) << 96) ^ TUPLE_BITS'({4{word}});
  endfunction

  task automatic idle_port(input int p);
    dsc_valid[p] = 1'b0;
    dep_valid[p] = 1'b0;
    if (data_zero) begin
      dsc_tuple[p] = '0;
      dsc_length[p] = '0;
      dsc_queue[p] = '0;
      dsc_handle[p] = '0;
      dep_queue[p] = '0;
      dep_depth[p] = '0;
    end else begin
      dsc_tuple[p] = 'x;
      dsc_length[p] = 'x;
      dsc_queue[p] = 'x;
      dsc_handle[p] = 'x;
      dep_queue[p] = 'x;
      dep_depth[p] = 'x;
    end
  endtask

  initial begin
    data_zero = $test$plusargs("data_zero");
    traffic = 0;
    for (int p = 0; p < PORTS; p++) begin
      sent[p] = 0;
      idle_port(p);
    end
    forever begin
      @(posedge clk);
      #(CLK_PERIOD / 4.0);
      for (int p = 0; p < PORTS; p++) begin
        idle_port(p);
        if (traffic && !dsc_valid_last[p] && $urandom_range(3) != 0) begin
          dsc_valid[p] = 1'b1;
          dsc_tuple[p] = flow_tuple(p, $urandom_range(40));
          dsc_length[p] = LENGTH_BITS'($urandom_range(1500, 64));
          dsc_queue[p] = QUEUE_BITS'($urandom_range(QUEUES_PER_PORT - 1));
          dsc_handle[p] = HANDLE_BITS'(sent[p]);
          sent[p]++;
        end
        if (traffic && $urandom_range(7) == 0) begin
          dep_valid[p] = 1'b1;
          dep_queue[p] = GLOBAL_QUEUE_BITS'($urandom_range(QUEUES - 1));
          dep_depth[p] = DEPTH_BITS'($urandom_range(200000));
        end
      end
    end
  end

  always @(posedge clk) dsc_valid_last <= dsc_valid === 'x ? '0 : dsc_valid;

  initial begin
    for (int p = 0; p < PORTS; p++)
      verdicts[p] = 0;
  end

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++)
      if (vrd_valid[p] === 1'b1)
        verdicts[p]++;
  end

  // REGISTER ACCESSES
  bit registers;
  bit mgmt_abort;
  int accesses;
  int acks;
  int timeouts;

  task automatic reg_idle();
    reg_req = 1'b0;
    reg_write = data_zero ? 1'b0 : 1'bx;
    reg_addr = data_zero ? '0 : 'x;
    reg_wdata = data_zero ? '0 : 'x;
  endtask

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(posedge mgmt_clk);
    #(0.2);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : (data_zero ? '0 : 'x);
    accesses++;
    waited = 0;
    do begin
      @(posedge mgmt_clk);
      waited++;
    end while (reg_ack !== 1'b1 && !mgmt_abort && waited < ACK_LIMIT);
    if (reg_ack === 1'b1)
      acks++;
    else if (!mgmt_abort) begin
      timeouts++;
      $display("TIMEOUT register access 0x%04h at clk cycle %0d", address, cycle);
    end
    #(0.2);
    reg_idle();
  endtask

  initial begin
    logic [15:0] addresses [8];
    addresses = '{16'h0000, 16'h1000, 16'h2000, 16'h0010, 16'h5000, 16'h3008, 16'h0002, 16'h4100};
    registers = 0;
    mgmt_abort = 0;
    accesses = 0;
    acks = 0;
    timeouts = 0;
    reg_idle();
    forever begin
      wait (registers && !mgmt_abort);
      case ($urandom_range(3))
        0: reg_access(1'b1, 16'h0003, 32'h0000_0400);
        1: reg_access(1'b1, 16'h0001, 32'd4096);
        default: reg_access(1'b0, addresses[$urandom_range(7)], '0);
      endcase
      repeat ($urandom_range(3)) @(posedge mgmt_clk);
    end
  end

  // SEQUENCE
  initial begin
    int core_reset_at;
    int mgmt_reset_at;
    rst_n = 1'b0;
    mgmt_rst_n = 1'b0;

    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4.0);
    rst_n = 1'b1;
    mgmt_rst_n = 1'b1;
    $display("NOTE both resets released at clk cycle %0d", cycle);

    repeat (IDLE_CYCLES) @(posedge clk);
    traffic = 1;
    registers = 1;
    repeat (TRAFFIC_CYCLES) @(posedge clk);

    // core reset alone, with traffic and register accesses going on
    #(CLK_PERIOD / 4.0);
    rst_n = 1'b0;
    core_reset_at = cycle;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4.0);
    rst_n = 1'b1;
    $display("NOTE rst_n alone low from clk cycle %0d to %0d", core_reset_at, cycle);
    repeat (TRAFFIC_CYCLES) @(posedge clk);

    // management reset alone, in the middle of an access
    wait (reg_req === 1'b1);
    @(posedge mgmt_clk);
    #(0.5);
    mgmt_abort = 1;
    mgmt_rst_n = 1'b0;
    mgmt_reset_at = cycle;
    repeat (MGMT_RESET_CYCLES) @(posedge mgmt_clk);
    #(0.5);
    mgmt_rst_n = 1'b1;
    mgmt_abort = 0;
    $display("NOTE mgmt_rst_n alone low from clk cycle %0d to %0d", mgmt_reset_at, cycle);
    repeat (TRAFFIC_CYCLES) @(posedge clk);

    // RESULTS
    registers = 0;
    wait (reg_req !== 1'b1);
    repeat (8) @(posedge mgmt_clk);
    $display("FIGURE xprop_cycles %0d", cycle);
    $display("FIGURE xprop_last_unknown_cycle %0d (%s)", last_unknown, last_unknown_name);
    $display("FIGURE xprop_descriptors %0d %0d %0d %0d", sent[0], sent[1], sent[2], sent[3]);
    $display("FIGURE xprop_verdicts %0d %0d %0d %0d", verdicts[0], verdicts[1], verdicts[2], verdicts[3]);
    $display("FIGURE xprop_register_accesses %0d acknowledged %0d", accesses, acks);
    if (unknowns > 0) begin
      $display("FAIL xprop: %0d unknown control samples from clk cycle %0d on", unknowns, CHECK_FROM);
      $error("unknown controls");
    end else if (timeouts > 0 || verdicts[0] == 0 || acks == 0) begin
      $display("FAIL xprop: %0d register timeouts, %0d acknowledged, %0d verdicts on port 0",
               timeouts, acks, verdicts[0]);
      $error("no traffic seen");
    end else
      $display("PASS xprop: no control unknown from clk cycle %0d to %0d", CHECK_FROM, cycle);
    $finish;
  end

endmodule
