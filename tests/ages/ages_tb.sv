// Flow-table set ages across age-period starts, on every port, against the reference model.
`timescale 1ns/1ps

module ages_tb;

  import afd_pkg::*;
  import afd_model_pkg::*;

  localparam real MGMT_PERIOD = 4.0;
  localparam int ERROR_LIMIT = 20;
  localparam int GROUP_CYCLE_LIMIT = 12000;
  localparam int PERIOD_CYCLE_LIMIT = 2200000;
  localparam int PERIOD_EPOCHS = 1 << AGE_PERIOD_BITS;
  localparam int FLOWS = 12;
  localparam int GROUP_ROUNDS = 40;
  localparam int REFRESH_EPOCHS = 8;               // X's lookups stay well below a lag of 24
  localparam int LAST_EPOCH = 2 * PERIOD_EPOCHS + 2 * REFRESH_EPOCHS;

  // EXPECTATIONS
  localparam int EXPECT_ANY = 0;
  localparam int EXPECT_HIT = 1;
  localparam int EXPECT_MISS = 2;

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
  int cycle_limit;
  int errors;
  int checks;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == ERROR_LIMIT) begin
      $display("BENCH FAIL ages %s: too many errors", test_name);
      $finish;
    end
  endfunction

  // The watchdog and the long waits sleep for a whole stretch rather than wake in every cycle.
  initial begin
    #1;
    #(real'(cycle_limit) * clk_period);
    $display("ERROR watchdog: still running at cycle %0d", cycle);
    $display("BENCH FAIL ages %s", test_name);
    $finish;
  end

  task automatic reach(input int at);
    if (at - cycle > 2)
      #(real'(at - cycle - 2) * clk_period);
    while (cycle < at)
      @(negedge clk);
  endtask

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
    cycle_limit = GROUP_CYCLE_LIMIT;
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

  // FLOWS
  // Each port has its own flows, found by set from a fixed sequence of tuples. Every flow uses queue 0,
  // whose share is 0, so a hit always drops and a miss never does.
  logic [TUPLE_BITS-1:0] flow_tuple [PORTS][FLOWS];
  string flow_name [FLOWS];
  bit set_used [PORTS][SETS];

  function automatic void find_flow(input int p, input int flow, input string name, input int first_set,
                                    input int last_set);
    logic [TUPLE_BITS-1:0] tuple;
    logic [7:0] set;
    for (int k = 1; k < 100000; k++) begin
      tuple = {8'(p), 32'(k) * 32'h9E37_79B9, 32'(k) ^ 32'h5A5A_0F0F, 32'(k)};
      set = set_hash(tuple);
      if (int'(set) >= first_set && int'(set) <= last_set && !set_used[p][set]) begin
        set_used[p][set] = 1;
        flow_tuple[p][flow] = tuple;
        flow_name[flow] = name;
        return;
      end
    end
    fail($sformatf("bench: no tuple of port %0d lies in sets %0d to %0d", p, first_set, last_set));
  endfunction

  function automatic int group_first_set(input int group);
    return group * AGE_GROUP_SETS;
  endfunction

  function automatic int group_last_set(input int group);
    return group * AGE_GROUP_SETS + AGE_GROUP_SETS - 1;
  endfunction

  // PLAN
  // Each port drives its own list of descriptors, kept in cycle order, with the expected kind of verdict.
  typedef struct {
    int at;
    int flow;
    int expect_kind;
  } plan_item_t;

  plan_item_t plan [PORTS][$];
  int expect_of [PORTS][int];
  string name_of [PORTS][int];
  int expected_total [PORTS];
  int expected_seen [PORTS];

  function automatic void add(input int p, input int at, input int flow, input int expect_kind);
    plan_item_t item;
    int index;
    item.at = at;
    item.flow = flow;
    item.expect_kind = expect_kind;
    index = plan[p].size();
    while (index > 0 && plan[p][index - 1].at > at)
      index--;
    if ((index > 0 && plan[p][index - 1].at >= at - 1 && flow_name[flow] != "P") ||
        (index < plan[p].size() && plan[p][index].at <= at + 1 && flow_name[plan[p][index].flow] != "P"))
      fail($sformatf("bench: port %0d plans %s in cycle %0d next to another descriptor", p, flow_name[flow], at));
    plan[p].insert(index, item);
    if (expect_kind != EXPECT_ANY)
      expected_total[p]++;
  endfunction

  // TRAFFIC
  // An idle port gets new random values in the cycle after a descriptor and every 256 cycles, and holds
  // them in between.
  logic [HANDLE_BITS-1:0] handle_next [PORTS];
  bit previous_valid [PORTS];

  always @(negedge clk) begin
    plan_item_t item;
    for (int p = 0; p < PORTS; p++) begin
      while (plan[p].size() > 0 && plan[p][0].at < cycle) begin
        fail($sformatf("bench: port %0d missed its descriptor of cycle %0d", p, plan[p][0].at));
        void'(plan[p].pop_front());
      end
      if (plan[p].size() > 0 && plan[p][0].at == cycle) begin
        item = plan[p].pop_front();
        dsc_valid[p] = 1;
        dsc_tuple[p] = flow_tuple[p][item.flow];
        dsc_length[p] = LENGTH_BITS'(64 + 100 * item.flow);
        dsc_queue[p] = '0;
        dsc_handle[p] = handle_next[p];
        expect_of[p][int'(handle_next[p])] = item.expect_kind;
        name_of[p][int'(handle_next[p])] = flow_name[item.flow];
        handle_next[p]++;
        previous_valid[p] = 1;
      end else if (previous_valid[p] || cycle % 256 == 0) begin
        previous_valid[p] = 0;
        dsc_valid[p] = 0;
        dsc_tuple[p] = {$urandom, $urandom, $urandom, $urandom};
        dsc_length[p] = LENGTH_BITS'($urandom);
        dsc_queue[p] = QUEUE_BITS'($urandom);
        dsc_handle[p] = HANDLE_BITS'($urandom);
      end else begin
        dsc_valid[p] = 0;
      end
    end
  end

  // VERDICT CHECK
  // The model decides every verdict. The plan's expectation only shows that the model reached the case.
  int verdicts_seen;
  int drops_seen;

  function automatic void check_expectation(input int p, input verdict_t expected);
    int key;
    string name;
    key = int'(expected.handle);
    if (!expect_of[p].exists(key))
      return;
    name = name_of[p][key];
    if (expect_of[p][key] == EXPECT_HIT && !expected.drop)
      fail($sformatf("bench: port %0d: the model misses %s in cycle %0d", p, name, expected.sent));
    else if (expect_of[p][key] == EXPECT_MISS && expected.drop)
      fail($sformatf("bench: port %0d: the model hits %s in cycle %0d", p, name, expected.sent));
    else if (expect_of[p][key] != EXPECT_ANY)
      expected_seen[p]++;
  endfunction

  always @(negedge clk) begin
    verdict_t expected;
    bit due;
    string name;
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
        check_expectation(p, expected);
      end
      if (!core_checking)
        continue;
      checks++;
      if ($isunknown(vrd_valid[p])) begin
        fail($sformatf("port %0d: vrd_valid unknown", p));
      end else if (vrd_valid[p]) begin
        name = "";
        if (due && name_of[p].exists(int'(expected.handle)))
          name = name_of[p][int'(expected.handle)];
        if (!due)
          fail($sformatf("port %0d: unexpected verdict, handle %h drop %b", p, vrd_handle[p], vrd_drop[p]));
        else if (vrd_handle[p] !== expected.handle || vrd_drop[p] !== expected.drop)
          fail($sformatf("port %0d: verdict handle %h drop %b, expected handle %h drop %b (flow %s, descriptor cycle %0d, epoch %0d)",
                         p, vrd_handle[p], vrd_drop[p], expected.handle, expected.drop, name, expected.sent,
                         epoch_count(expected.sent)));
        verdicts_seen++;
        drops_seen += vrd_drop[p] === 1'b1;
      end else if (due) begin
        fail($sformatf("port %0d: no verdict for handle %h", p, expected.handle));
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

  task automatic register_check(input logic [15:0] address, input logic [31:0] expected, input string name);
    register_access(0, address, 0);
    if (host_rdata !== expected)
      fail($sformatf("%s reads %h, expected %h", name, host_rdata, expected));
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

  // Queue 0 of every port gets share 0. Two full passes broadcast it, and the loop is then disabled for
  // the rest of the run.
  task automatic zero_shares();
    int passes_before;
    for (int p = 0; p < PORTS; p++)
      loop_write(FAIR_BASE + FAIR_LOOP_SHARE + 16'(p * 16), 32'h0);
    passes_before = model.loop.passes;
    while (model.loop.passes < passes_before + 2 || model.loop.broadcasts.size() > 0)
      @(negedge clk);
    loop_write(FAIR_BASE + {4'h0, FAIR_CONTROL}, 32'h0);
    for (int p = 0; p < PORTS; p++) begin
      if (model.share[p][0] != 0)
        fail($sformatf("bench: the model holds share %0d for port %0d queue 0", model.share[p][0], p));
      register_check(PORT_BASE + 16'(p * 16'h1000) + PORT_FAIR_SHARE, 32'h0, $sformatf("FAIR_SHARE[0] of port %0d", p));
    end
  endtask

  // EPOCHS
  // Epoch of cycle n without the wrap, and the cycle in which epoch e begins, once every epoch is 1,024
  // cycles long.
  int epoch_base_cycle;

  function automatic int epoch_count(input int n);
    if (epoch_base_cycle < 0 || n < epoch_base_cycle)
      return model.epoch_of(n);
    return 1 + (n - epoch_base_cycle) / PERIOD_EPOCHS;
  endfunction

  function automatic int epoch_start(input int epoch);
    return epoch_base_cycle + (epoch - 1) * PERIOD_EPOCHS;
  endfunction

  // GROUP TEST
  // Four flows of one group of 16 sets take turns, with a flow of another group between rounds. Each
  // flow's set sees three lookups of other sets of its group between its own, and no period starts.
  localparam int GROUP_FLOWS = 4;

  task automatic group_test(input int start);
    for (int p = 0; p < PORTS; p++) begin
      for (int j = 0; j < GROUP_FLOWS; j++)
        find_flow(p, j, $sformatf("G%0d", j), group_first_set(5 + p), group_last_set(5 + p));
      find_flow(p, GROUP_FLOWS, "O", group_first_set(12), group_last_set(12));
      for (int round = 0; round < GROUP_ROUNDS; round++) begin
        for (int j = 0; j <= GROUP_FLOWS; j++)
          add(p, start + 10 * round + 2 * j, j, round == 0 ? EXPECT_MISS : EXPECT_HIT);
      end
    end
  endtask

  // PERIOD TEST
  // X lies in group 7 and is looked up every eight epochs up to epoch 2,064, so it must hit throughout.
  // A protocol error of P, in group 2, follows each of X's descriptors in the next cycle, so that no
  // cycle without a lookup leaves group 7's set of stage 3 at X's set. W flows are first looked up a few
  // cycles around a period start and again 40 cycles later, and must then hit. U is looked up before the
  // first start and again after the second, so it misses and is inserted anew.
  localparam int FLOW_X = 0;
  localparam int FLOW_P = 1;
  localparam int FLOW_U = 2;
  localparam int FLOW_W = 3;
  localparam int W_FLOWS = 4;

  task automatic period_test(input int first_epoch);
    int starts [2];
    int offset;
    bit first;
    starts[0] = epoch_start(PERIOD_EPOCHS);
    starts[1] = epoch_start(2 * PERIOD_EPOCHS);
    for (int p = 0; p < PORTS; p++) begin
      find_flow(p, FLOW_X, "X", group_first_set(7), group_last_set(7));
      find_flow(p, FLOW_P, "P", group_first_set(2), group_last_set(2));
      find_flow(p, FLOW_U, "U", group_first_set(3), group_last_set(3));
      for (int s = 0; s < 2; s++)
        for (int j = 0; j < W_FLOWS; j++)
          find_flow(p, FLOW_W + s * W_FLOWS + j, $sformatf("W%0d_%0d", s + 1, j),
                    group_first_set(8 + 4 * s + j), group_last_set(8 + 4 * s + j));

      // X and its protocol error
      first = 1;
      for (int epoch = first_epoch; epoch <= LAST_EPOCH; epoch += REFRESH_EPOCHS) begin
        add(p, epoch_start(epoch) + 512, FLOW_X, first ? EXPECT_MISS : EXPECT_HIT);
        add(p, epoch_start(epoch) + 513, FLOW_P, EXPECT_MISS);
        first = 0;
      end
      for (int s = 0; s < 2; s++) begin
        add(p, starts[s] - 100, FLOW_X, EXPECT_HIT);
        add(p, starts[s] - 99, FLOW_P, EXPECT_MISS);
        add(p, starts[s] + 100, FLOW_X, EXPECT_HIT);
        add(p, starts[s] + 101, FLOW_P, EXPECT_MISS);
      end

      // W around each start, odd offsets on ports 1 and 3
      for (int s = 0; s < 2; s++) begin
        for (int j = 0; j < W_FLOWS; j++) begin
          offset = -4 + p % 2 + 2 * j;
          add(p, starts[s] + offset, FLOW_W + s * W_FLOWS + j, EXPECT_MISS);
          add(p, starts[s] + 40 + 2 * j, FLOW_W + s * W_FLOWS + j, EXPECT_HIT);
        end
      end

      // U across both starts
      add(p, starts[0] - 200, FLOW_U, EXPECT_MISS);
      add(p, starts[1] + 200, FLOW_U, EXPECT_MISS);
      add(p, starts[1] + 300, FLOW_U, EXPECT_HIT);
    end
  endtask

  // RUN
  initial begin
    int start;
    int last;
    int epoch_seen;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "group";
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
    verdicts_seen = 0;
    drops_seen = 0;
    epoch_base_cycle = -1;
    for (int p = 0; p < PORTS; p++) begin
      handle_next[p] = HANDLE_BITS'(p * 16'h1000);
      expected_total[p] = 0;
      expected_seen[p] = 0;
      dsc_valid[p] = 0;
      previous_valid[p] = 1;
      for (int s = 0; s < SETS; s++)
        set_used[p][s] = 0;
    end

    if (test_name != "group" && test_name != "period") begin
      $display("BENCH FAIL ages: unknown test %s", test_name);
      $finish;
    end
    if (test_name == "period")
      cycle_limit = PERIOD_CYCLE_LIMIT;

    // reset
    repeat (6) @(negedge mgmt_clk);
    mgmt_rst_n = 1;
    repeat (24) @(negedge clk);
    rst_n = 1;
    @(negedge clk);
    if (release_edge != model.release_edge)
      fail($sformatf("bench: release edge %0d, the model's %0d", release_edge, model.release_edge));

    // shortest epoch, written below the minimum, and every miss inserts
    top_write(TOP_EPOCH_CYCLES, 32'h0000_0001);
    register_check(TOP_BASE + {4'h0, TOP_EPOCH_CYCLES}, 32'(EPOCH_CYCLES_MIN), "EPOCH_CYCLES");
    top_write(TOP_SAMPLE_PROBABILITY, 32'h0000_FFFF);
    zero_shares();

    // The write takes effect at the first tick, so every later epoch is 1,024 cycles long.
    if (model.epoch != 0 || model.epoch_cycles != PERIOD_EPOCHS)
      fail($sformatf("bench: epoch %0d and epoch length %0d after set-up", model.epoch, model.epoch_cycles));
    epoch_base_cycle = model.next_tick;
    if (model.epoch_of(epoch_start(3)) != 3 || model.epoch_of(epoch_start(3) - 1) != 2)
      fail("bench: epoch starts differ from the model's");

    if (test_name == "group") begin
      start = cycle + 20;
      group_test(start);
    end else begin
      period_test(1);
    end
    for (int p = 0; p < PORTS; p++)
      if (plan[p].size() > 0 && plan[p][0].at <= cycle + 1)
        fail($sformatf("bench: set-up ran to cycle %0d, past port %0d's first descriptor", cycle, p));

    // run the plans
    last = 0;
    for (int p = 0; p < PORTS; p++)
      if (plan[p].size() > 0 && plan[p][$].at > last)
        last = plan[p][$].at;
    $display("%s: release edge r = %0d, epoch 1 from cycle %0d, last descriptor in cycle %0d, epoch %0d", test_name,
             release_edge, epoch_base_cycle, last, epoch_count(last));
    reach(last + VERDICT_LATENCY + 8);

    // counters and epoch
    for (int p = 0; p < PORTS; p++)
      register_check(PORT_BASE + 16'(p * 16'h1000) + PORT_PROTOCOL_ERRORS, 32'(model.protocol_errors[0][p]),
                     $sformatf("PROTOCOL_ERRORS of port %0d", p));
    epoch_seen = model.epoch;
    register_access(0, TOP_BASE + {4'h0, TOP_EPOCH}, 0);
    if (host_rdata !== 32'(epoch_seen) && host_rdata !== 32'(model.epoch))
      fail($sformatf("EPOCH reads %0d, expected %0d", host_rdata, model.epoch));

    for (int p = 0; p < PORTS; p++) begin
      $display("port %0d: %0d of %0d planned hits and misses reached", p, expected_seen[p], expected_total[p]);
      if (expected_seen[p] != expected_total[p] || expected_total[p] == 0)
        fail($sformatf("bench: port %0d reached %0d of %0d planned cases", p, expected_seen[p], expected_total[p]));
    end
    $display("FIGURE cycles %0d", cycle);
    $display("ages %s: %0d verdicts checked, %0d drops, %0d checks, epoch %0d", test_name, verdicts_seen,
             drops_seen, checks, model.epoch);
    if (errors != 0 || verdicts_seen == 0)
      $display("BENCH FAIL ages %s: %0d errors", test_name, errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
