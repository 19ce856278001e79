// Insertions and updates on a way that two flows keep busy at line rate, against the reference model.
`timescale 1ns/1ps

module busy_way_tb;

  import afd_pkg::*;
  import afd_model_pkg::*;

  localparam real MGMT_PERIOD = 4.0;
  localparam int CYCLE_LIMIT = 6000;
  localparam int ERROR_LIMIT = 20;
  localparam int START_OFFSET = 4110;              // first descriptor, after the release edge
  localparam int INSERT_SHARE = 0;
  localparam int UPDATE_SHARE = 11204;
  localparam int INSERT_LENGTH = 64;
  localparam int UPDATE_LENGTH = 1000;
  localparam int UPDATE_SEARCH_FROM = 204;         // three scrubber waits on the busy way
  localparam int UPDATE_SEARCH_TO = 1200;

  // FLOWS
  localparam logic [TUPLE_BITS-1:0] FLOW_A = 104'hf4_dd49999b_9d82ce0e_542a3530;
  localparam logic [TUPLE_BITS-1:0] FLOW_B = 104'hd5_3ade7282_06b5a248_434eee35;
  localparam logic [TUPLE_BITS-1:0] FLOW_C = 104'he0_17a45dc0_c8717b21_d10f836b;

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
  afd_engine model;
  string test_name;
  int errors;
  int checks;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == ERROR_LIMIT) begin
      $display("BENCH FAIL busy_way %s: too many errors", test_name);
      $finish;
    end
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      if (cycle > CYCLE_LIMIT) begin
        $display("ERROR watchdog: still running at cycle %0d", cycle);
        $display("BENCH FAIL busy_way %s", test_name);
        $finish;
      end
    end
  end

  // MODEL STEP
  // Edge n + 1 samples cycle n, so the release edge is one past the first cycle with rst_n high.
  descriptor_t sampled_descriptor [PORTS];
  depth_report_t no_report [PORTS];
  bit core_checking;
  bit reset_seen_high;
  int release_edge;

  initial begin
    model = new();
    cycle = 0;
    core_checking = 0;
    reset_seen_high = 0;
    release_edge = -1;
    for (int p = 0; p < PORTS; p++) begin
      no_report[p].valid = 0;
      no_report[p].queue = '0;
      no_report[p].depth = '0;
    end
  end

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      sampled_descriptor[p].valid = dsc_valid[p] === 1'b1;
      sampled_descriptor[p].tuple = dsc_tuple[p];
      sampled_descriptor[p].length = dsc_length[p];
      sampled_descriptor[p].queue = dsc_queue[p];
      sampled_descriptor[p].handle = dsc_handle[p];
    end
    if (rst_n === 1'b1 && !reset_seen_high) begin
      reset_seen_high = 1;
      release_edge = cycle + 1;
    end
    model.step(cycle, rst_n === 1'b1, sampled_descriptor, no_report);
    if (!model.in_reset)
      core_checking = 1;
    cycle = cycle + 1;
  end

  // VERDICT CHECK
  // Each test also names one verdict of port 0 that the specification fixes, and checks it on its own.
  int verdicts_seen;
  int drops_seen;
  int watch_cycle;
  logic [HANDLE_BITS-1:0] watch_handle;
  string watch_reason;
  bit watch_seen;

  always @(negedge clk) begin : verdict_check
    verdict_t expected;
    bit due;
    for (int p = 0; p < PORTS; p++) begin
      due = 0;
      while (model.verdicts[p].size() > 0 && model.verdicts[p][0].due < cycle) begin
        if (!model.verdicts[p][0].optional)
          fail($sformatf("port %0d: verdict of handle %h due in cycle %0d did not leave", p,
                         model.verdicts[p][0].handle, model.verdicts[p][0].due));
        void'(model.verdicts[p].pop_front());
      end
      if (model.verdicts[p].size() > 0 && model.verdicts[p][0].due == cycle) begin
        expected = model.verdicts[p][0];
        due = 1;
        void'(model.verdicts[p].pop_front());
      end
      if (!core_checking)
        continue;
      checks++;
      if ($isunknown(vrd_valid[p])) begin
        fail($sformatf("port %0d: vrd_valid unknown", p));
      end else if (vrd_valid[p]) begin
        if (!due)
          fail($sformatf("port %0d: unexpected verdict, handle %h drop %b", p, vrd_handle[p], vrd_drop[p]));
        else if (vrd_handle[p] !== expected.handle || vrd_drop[p] !== expected.drop)
          fail($sformatf("port %0d: verdict handle %h drop %b, expected handle %h drop %b (descriptor cycle %0d)",
                         p, vrd_handle[p], vrd_drop[p], expected.handle, expected.drop, expected.sent));
        verdicts_seen++;
        drops_seen += vrd_drop[p] === 1'b1;
      end else if (due) begin
        fail($sformatf("port %0d: no verdict for handle %h", p, expected.handle));
      end
    end

    if (core_checking && watch_cycle >= 0 && cycle == watch_cycle) begin
      watch_seen = 1;
      if (vrd_valid[0] !== 1'b1 || vrd_handle[0] !== watch_handle || vrd_drop[0] !== 1'b1) begin
        errors++;
        $error("%s: verdict in cycle %0d is valid %b handle %h drop %b, expected handle %h drop 1 (%s)",
               test_name, cycle, vrd_valid[0], vrd_handle[0], vrd_drop[0], watch_handle, watch_reason);
      end
    end
  end

  // REGISTER PORT
  // One access at a time, issued and retired on the falling edge of mgmt_clk.
  bit host_busy;
  bit host_done;
  logic [31:0] host_rdata;

  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data);
    @(negedge mgmt_clk);
    reg_req = 1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    host_done = 0;
    host_busy = 1;
    wait (host_done);
  endtask

  always @(negedge mgmt_clk) begin
    if (host_busy && reg_ack === 1'b1) begin
      host_rdata = reg_rdata;
      reg_req = 0;
      host_busy = 0;
      host_done = 1;
    end
  end

  task automatic top_write(input logic [11:0] offset, input logic [31:0] data);
    register_access(1, TOP_BASE + {4'h0, offset}, data);
    model.register_write(TOP_BASE + {4'h0, offset}, data);
  endtask

  // A loop register lands in the gap of the current pass, so that the next pass uses it.
  task automatic loop_write(input logic [15:0] address, input logic [31:0] data);
    int next_start;
    while (model.in_reset || model.loop.pass_start < 0 || model.loop.pass_next - cycle < 90 ||
           (model.loop.pass_running && cycle - model.loop.pass_start < 2))
      @(negedge clk);
    next_start = model.loop.pass_next;
    register_access(1, address, data);
    if (cycle >= next_start)
      fail($sformatf("bench: write to %h missed its gap", address));
    model.register_write(address, data);
  endtask

  // Two full passes after the write broadcast the new share, then port 0 reads it back.
  task automatic set_share(input int share);
    int passes_before;
    loop_write(FAIR_BASE + FAIR_LOOP_SHARE + 16'(0), 32'(share));
    passes_before = model.loop.passes;
    while (model.loop.passes < passes_before + 2 || model.loop.broadcasts.size() > 0)
      @(negedge clk);
    if (model.share[0][0] != share)
      fail($sformatf("bench: the model holds share %0d for port 0 queue 0, not %0d", model.share[0][0], share));
    register_access(0, PORT_BASE + PORT_FAIR_SHARE + 16'(0), 0);
    if (host_rdata !== 32'(share))
      fail($sformatf("FAIR_SHARE[0] of port 0 reads %h, expected %h", host_rdata, 32'(share)));
  endtask

  // FLOW CHECK
  function automatic void check_flow(input string name, input logic [TUPLE_BITS-1:0] tuple, input int set);
    logic [31:0] tag;
    tag = tag_hash(tuple);
    if (set_hash(tuple) != 8'(set) || tag[28:27] != 2'd0)
      fail($sformatf("bench: flow %s hashes to set %0d start way %0d, not set %0d start way 0", name,
                     set_hash(tuple), tag[28:27], set));
  endfunction

  // TRAFFIC
  // Ports 1 to 3 stay idle. The test drives port 0 itself on each falling edge, in the cycle it names.
  logic [HANDLE_BITS-1:0] handle_next;

  always @(negedge clk) begin
    for (int p = 1; p < PORTS; p++) begin
      dsc_valid[p] = 0;
      dsc_tuple[p] = {$urandom, $urandom, $urandom, $urandom};
      dsc_length[p] = LENGTH_BITS'($urandom);
      dsc_queue[p] = QUEUE_BITS'($urandom);
      dsc_handle[p] = HANDLE_BITS'($urandom);
    end
  end

  task automatic reach(input int at);
    do
      @(negedge clk);
    while (cycle < at);
  endtask

  task automatic idle_port();
    dsc_valid[0] = 0;
    dsc_tuple[0] = {$urandom, $urandom, $urandom, $urandom};
    dsc_length[0] = LENGTH_BITS'($urandom);
    dsc_queue[0] = QUEUE_BITS'($urandom);
    dsc_handle[0] = HANDLE_BITS'($urandom);
  endtask

  // Drives a descriptor of queue 0 in cycle at, with the next cycle idle. A test that has already reached
  // the falling edge of that cycle drives it at once.
  task automatic send(input int at, input logic [TUPLE_BITS-1:0] tuple, input int length,
                      output logic [HANDLE_BITS-1:0] handle);
    if (cycle < at)
      reach(at);
    if (cycle != at)
      fail($sformatf("bench: descriptor of cycle %0d driven in cycle %0d", at, cycle));
    dsc_valid[0] = 1;
    dsc_tuple[0] = tuple;
    dsc_length[0] = LENGTH_BITS'(length);
    dsc_queue[0] = '0;
    dsc_handle[0] = handle_next;
    handle = handle_next;
    handle_next++;
    reach(at + 1);
    idle_port();
  endtask

  // INSERT TEST
  // A and B keep way 0 busy from t + 3, so its scrubber has waited 63 busy cycles when the descriptor of
  // t + 64 writes. C takes that slot as a sampled miss and must be inserted into way 0 of set 30 all the same,
  // so its packet of t + 72 hits and, with share 0, drops.
  task automatic insert_test(input int start);
    logic [HANDLE_BITS-1:0] handle;
    for (int offset = 0; offset <= 160; offset += 2) begin
      if (offset == 64 || offset == 72)
        send(start + offset, FLOW_C, INSERT_LENGTH, handle);
      else if (offset % 4 == 0)
        send(start + offset, FLOW_A, INSERT_LENGTH, handle);
      else
        send(start + offset, FLOW_B, INSERT_LENGTH, handle);
      if (offset == 72) begin
        watch_handle = handle;
        watch_cycle = start + offset + VERDICT_LATENCY;
        watch_reason = "C was inserted at t + 64 and hits at t + 72 with share 0";
        if (model.verdicts[0].size() == 0 || model.verdicts[0][$].handle != handle || !model.verdicts[0][$].drop)
          fail("bench: the model does not drop C's packet of t + 72");
      end
    end
  endtask

  // UPDATE TEST
  // Picks a rate at which the packet's draw drops, while the same counter without one earlier packet of 1,000
  // bytes would not. Returns -1 when no length up to the largest one reaches such a rate.
  function automatic int pick_length(input longint counter, input logic [15:0] draw, input int fair);
    longint lowest;
    longint highest;
    lowest = ((longint'(fair) << QUOTIENT_BITS) / (longint'(draw) + 1)) + 1;
    if (lowest <= fair)
      lowest = fair + 1;
    highest = lowest + UPDATE_LENGTH - 1;
    if (lowest < counter + 1)
      lowest = counter + 1;
    if (highest > counter + (1 << LENGTH_BITS) - 1)
      highest = counter + (1 << LENGTH_BITS) - 1;
    if (lowest > highest)
      return -1;
    return int'((lowest + highest) / 2 - counter);
  endfunction

  function automatic bit rule_drops(input longint rate, input logic [15:0] draw, input int fair);
    longint quotient;
    if (rate <= fair)
      return 0;
    quotient = (longint'(fair) << QUOTIENT_BITS) / rate;
    if (quotient > 65535)
      quotient = 65535;
    return longint'(draw) >= quotient;
  endfunction

  // Counter of a flow in the model's table, decayed to the epoch of cycle at, or -1 without a live word.
  function automatic longint model_counter(input logic [TUPLE_BITS-1:0] tuple, input int at);
    logic [31:0] tag;
    logic [7:0] set;
    logic [EPOCH_BITS-1:0] epoch;
    flow_word_t word;
    tag = tag_hash(tuple);
    set = set_hash(tuple);
    epoch = EPOCH_BITS'(model.epoch_of(at));
    for (int w = 0; w < WAYS; w++) begin
      word = model.flow_table[0].word[set][w];
      if (model.flow_table[0].live(word, epoch) && word.tag == tag[TAG_BITS-1:0])
        return longint'(word.counter >> model.flow_table[0].lag(word, epoch));
    end
    return -1;
  endfunction

  // A and B take turns at 1,000 bytes for three waits of the scrubber of way 0. A later packet of A then gets
  // a length at which it drops with every earlier update counted, and would not drop with one of them lost.
  task automatic update_test(input int start);
    logic [HANDLE_BITS-1:0] handle;
    afd_lfsr copy;
    logic [15:0] draw;
    longint counter;
    int length;
    int offset;
    int fair;
    offset = 0;
    length = -1;
    while (length < 0) begin
      if (offset > UPDATE_SEARCH_TO) begin
        fail($sformatf("bench: no packet of A up to t + %0d could be given a deciding length", offset));
        return;
      end
      if (offset % 4 == 2) begin
        send(start + offset, FLOW_B, UPDATE_LENGTH, handle);
        offset += 2;
        continue;
      end
      reach(start + offset);
      if (offset >= UPDATE_SEARCH_FROM) begin
        copy = new(RANDOM_LFSR_POLY, model.random_lfsr[0].state);
        draw = copy.draw();
        counter = model_counter(FLOW_A, start + offset);
        fair = model.share[0][0];
        if (counter < 0) begin
          fail("bench: A has no live word in the model");
          return;
        end
        length = pick_length(counter, draw, fair);
      end
      if (length < 0) begin
        send(start + offset, FLOW_A, UPDATE_LENGTH, handle);
        offset += 2;
      end
    end

    $display("update: A's packet of t + %0d, counter %0d, draw %h, share %0d, length %0d", offset, counter, draw,
             fair, length);
    if (!rule_drops(counter + length, draw, fair) || rule_drops(counter + length - UPDATE_LENGTH, draw, fair))
      fail("bench: the chosen length does not decide the drop");
    send(start + offset, FLOW_A, length, handle);
    watch_handle = handle;
    watch_cycle = start + offset + VERDICT_LATENCY;
    watch_reason = $sformatf("A's rate %0d with every update counted drops; rate %0d would not",
                             counter + length, counter + length - UPDATE_LENGTH);
    if (model.verdicts[0].size() == 0 || model.verdicts[0][$].handle != handle || !model.verdicts[0][$].drop)
      fail("bench: the model does not drop A's chosen packet");
  endtask

  // RUN
  initial begin
    int start;
    int share;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "insert";
    rst_n = 0;
    mgmt_rst_n = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    host_busy = 0;
    host_done = 0;
    idle_port();
    handle_next = 16'h0100;
    errors = 0;
    checks = 0;
    verdicts_seen = 0;
    drops_seen = 0;
    watch_cycle = -1;
    watch_handle = '0;
    watch_seen = 0;

    if (test_name != "insert" && test_name != "update") begin
      $display("BENCH FAIL busy_way: unknown test %s", test_name);
      $finish;
    end
    check_flow("A", FLOW_A, 10);
    check_flow("B", FLOW_B, 20);
    check_flow("C", FLOW_C, 30);

    // reset
    repeat (6) @(negedge mgmt_clk);
    mgmt_rst_n = 1;
    repeat (24) @(negedge clk);
    rst_n = 1;
    @(negedge clk);
    if (release_edge != model.release_edge)
      fail($sformatf("bench: release edge %0d, the model's %0d", release_edge, model.release_edge));

    // no epoch tick after the first, and every miss inserts
    top_write(TOP_EPOCH_CYCLES, 32'h00FF_FFFF);
    top_write(TOP_SAMPLE_PROBABILITY, 32'h0000_FFFF);

    share = (test_name == "insert") ? INSERT_SHARE : UPDATE_SHARE;
    set_share(share);

    start = release_edge + START_OFFSET;
    if (cycle >= start - 4)
      fail($sformatf("bench: set-up ran to cycle %0d, past the start in cycle %0d", cycle, start));
    if (model.epoch_of(start) != model.epoch_of(start + UPDATE_SEARCH_TO + 100))
      fail("bench: an epoch tick falls inside the test");
    $display("%s: release edge r = %0d, first descriptor in cycle t = r + %0d = %0d", test_name, release_edge,
             START_OFFSET, start);

    if (test_name == "insert")
      insert_test(start);
    else
      update_test(start);

    repeat (VERDICT_LATENCY + 8) @(negedge clk);
    if (!watch_seen)
      fail("bench: the expected verdict was never reached");

    $display("FIGURE cycles %0d", cycle);
    $display("busy_way %s: %0d verdicts checked, %0d drops, %0d checks", test_name, verdicts_seen, drops_seen,
             checks);
    if (errors != 0 || verdicts_seen == 0)
      $display("BENCH FAIL busy_way %s: %0d errors", test_name, errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
