// Drop verdicts at the quotient's digit edges, on every port, against the reference model.
`timescale 1ns/1ps

module divider_tb;

  import afd_pkg::*;
  import afd_model_pkg::*;

  localparam real MGMT_PERIOD = 4.0;
  localparam int CYCLE_LIMIT = 30000;
  localparam int ERROR_LIMIT = 20;
  localparam int TRAFFIC_CYCLES = 14000;
  localparam int FLOWS = 8;
  localparam int EDGES_MIN = 20;                   // edge cases each port must reach
  localparam int SHARES = 6;
  localparam int SHARE_TABLE [SHARES] = '{2500, 7000, 16000, 33000, 70000, 120000};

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
  int errors;
  int checks;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == ERROR_LIMIT) begin
      $display("BENCH FAIL divider: too many errors");
      $finish;
    end
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      if (cycle > CYCLE_LIMIT) begin
        $display("ERROR watchdog: still running at cycle %0d", cycle);
        $display("BENCH FAIL divider");
        $finish;
      end
    end
  end

  // QUOTIENT EDGES
  // The draw and the quotient agree in their top two digits, the draw's third digit is the larger, and a
  // later digit decides for the quotient. Only the third digit then makes the packet drop.
  function automatic bit third_digit_edge(input logic [15:0] draw, input logic [15:0] quotient);
    if (draw[15:12] != quotient[15:12] || draw[11:10] <= quotient[11:10])
      return 0;
    for (int digit = 3; digit < 8; digit++) begin
      logic [1:0] draw_digit;
      logic [1:0] quotient_digit;
      draw_digit = draw[15 - 2 * digit -: 2];
      quotient_digit = quotient[15 - 2 * digit -: 2];
      if (draw_digit != quotient_digit)
        return draw_digit < quotient_digit;
    end
    return 0;
  endfunction

  int candidates [PORTS];
  int edges [PORTS];
  int edge_digit [PORTS][8];

  // Any digit edge: the first differing digit is the larger in the draw, and a later one the smaller.
  function automatic int edge_at(input logic [15:0] draw, input logic [15:0] quotient);
    int first;
    first = -1;
    for (int digit = 0; digit < 8; digit++) begin
      if (draw[15 - 2 * digit -: 2] != quotient[15 - 2 * digit -: 2]) begin
        if (first < 0) begin
          if (draw[15 - 2 * digit -: 2] < quotient[15 - 2 * digit -: 2])
            return -1;
          first = digit;
        end else if (draw[15 - 2 * digit -: 2] < quotient[15 - 2 * digit -: 2]) begin
          return first;
        end else begin
          return -1;
        end
      end
    end
    return -1;
  endfunction

  // MODEL STEP
  // The model takes its draw and updates its flow table inside step, so the bench keeps the LFSR state
  // and the hit count from before and rebuilds the rate, share and quotient of each hit afterwards.
  descriptor_t sampled_descriptor [PORTS];
  depth_report_t no_report [PORTS];
  bit core_checking;

  initial begin
    model = new();
    cycle = 0;
    core_checking = 0;
    for (int p = 0; p < PORTS; p++) begin
      no_report[p].valid = 0;
      no_report[p].queue = '0;
      no_report[p].depth = '0;
      candidates[p] = 0;
      edges[p] = 0;
      for (int digit = 0; digit < 8; digit++)
        edge_digit[p][digit] = 0;
    end
  end

  function automatic void count_edge(input int p, input logic [31:0] lfsr_state);
    afd_lfsr copy;
    logic [15:0] draw;
    logic [31:0] tag;
    logic [7:0] set;
    longint quotient;
    int rate;
    int fair;
    int digit;
    bit found;
    copy = new(RANDOM_LFSR_POLY, lfsr_state);
    draw = copy.draw();
    tag = tag_hash(sampled_descriptor[p].tuple);
    set = set_hash(sampled_descriptor[p].tuple);
    found = 0;
    rate = 0;
    for (int w = 0; w < WAYS; w++) begin
      flow_word_t word;
      word = model.flow_table[p].word[set][w];
      if (word.valid && word.tag == tag[TAG_BITS-1:0] && word.epoch == EPOCH_BITS'(model.epoch)) begin
        rate = int'(word.counter);
        found = 1;
      end
    end
    if (!found) begin
      fail($sformatf("bench: port %0d hit with no word of its tag", p));
      return;
    end
    fair = model.share[p][sampled_descriptor[p].queue];
    if (rate <= fair)
      return;
    quotient = (longint'(fair) << QUOTIENT_BITS) / longint'(rate);
    if (quotient > 65535)
      quotient = 65535;
    if (model.verdicts[p].size() == 0 || model.verdicts[p][$].drop != (longint'(draw) >= quotient)) begin
      fail($sformatf("bench: port %0d drop rebuilt from draw %h and quotient %h differs from the model", p, draw,
                     quotient));
      return;
    end
    candidates[p]++;
    if (third_digit_edge(draw, 16'(quotient)))
      edges[p]++;
    digit = edge_at(draw, 16'(quotient));
    if (digit >= 0)
      edge_digit[p][digit]++;
  endfunction

  always @(posedge clk) begin
    logic [31:0] lfsr_state [PORTS];
    int hits_before [PORTS];
    for (int p = 0; p < PORTS; p++) begin
      sampled_descriptor[p].valid = dsc_valid[p] === 1'b1;
      sampled_descriptor[p].tuple = dsc_tuple[p];
      sampled_descriptor[p].length = dsc_length[p];
      sampled_descriptor[p].queue = dsc_queue[p];
      sampled_descriptor[p].handle = dsc_handle[p];
      lfsr_state[p] = model.random_lfsr[p].state;
      hits_before[p] = model.flow_table[p].hits;
    end
    model.step(cycle, rst_n === 1'b1, sampled_descriptor, no_report);
    for (int p = 0; p < PORTS; p++)
      if (model.flow_table[p].hits != hits_before[p])
        count_edge(p, lfsr_state[p]);
    if (!model.in_reset)
      core_checking = 1;
    cycle = cycle + 1;
  end

  // VERDICT CHECK
  int verdicts_seen;
  int drops_seen;

  always @(negedge clk) begin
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
  end

  // REGISTER PORT
  // One access at a time, issued and retired on the falling edge of mgmt_clk.
  bit host_busy;
  bit host_done;

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    @(negedge mgmt_clk);
    reg_req = 1;
    reg_write = 1;
    reg_addr = address;
    reg_wdata = data;
    host_done = 0;
    host_busy = 1;
    wait (host_done);
  endtask

  always @(negedge mgmt_clk) begin
    if (host_busy && reg_ack === 1'b1) begin
      reg_req = 0;
      host_busy = 0;
      host_done = 1;
    end
  end

  // A loop register lands in the gap of the current pass, so that the next pass uses it.
  task automatic loop_write(input logic [15:0] address, input logic [31:0] data);
    int next_start;
    while (model.in_reset || model.loop.pass_start < 0 || model.loop.pass_next - cycle < 90 ||
           (model.loop.pass_running && cycle - model.loop.pass_start < 2))
      @(negedge clk);
    next_start = model.loop.pass_next;
    register_write(address, data);
    if (cycle >= next_start)
      fail($sformatf("bench: write to %h missed its gap", address));
    model.register_write(address, data);
  endtask

  // TRAFFIC
  // Eight flows a port, one descriptor every two cycles. Each flow's rate climbs through its epoch and
  // halves at each tick, so its quotient sweeps many digit patterns against six fixed shares.
  logic [TUPLE_BITS-1:0] flow_tuple [PORTS][FLOWS];
  int flow_queue [PORTS][FLOWS];
  int flow_next [PORTS];
  logic [HANDLE_BITS-1:0] handle_next [PORTS];
  bit traffic_on;

  always @(negedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (traffic_on && cycle % 2 == p % 2) begin
        dsc_valid[p] = 1;
        dsc_tuple[p] = flow_tuple[p][flow_next[p]];
        dsc_length[p] = LENGTH_BITS'($urandom_range(1500, 64));
        dsc_queue[p] = QUEUE_BITS'(flow_queue[p][flow_next[p]]);
        dsc_handle[p] = handle_next[p];
        handle_next[p]++;
        flow_next[p] = (flow_next[p] + 1) % FLOWS;
      end else begin
        dsc_valid[p] = 0;
        dsc_tuple[p] = {$urandom, $urandom, $urandom, $urandom};
        dsc_length[p] = LENGTH_BITS'($urandom);
        dsc_queue[p] = QUEUE_BITS'($urandom);
        dsc_handle[p] = HANDLE_BITS'($urandom);
      end
    end
  end

  // RUN
  initial begin
    int total_edges;
    rst_n = 0;
    mgmt_rst_n = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    host_busy = 0;
    host_done = 0;
    traffic_on = 0;
    errors = 0;
    checks = 0;
    verdicts_seen = 0;
    drops_seen = 0;
    for (int p = 0; p < PORTS; p++) begin
      flow_next[p] = 0;
      handle_next[p] = HANDLE_BITS'(p * 16'h1000);
      for (int f = 0; f < FLOWS; f++) begin
        flow_tuple[p][f] = {$urandom, $urandom, $urandom, $urandom};
        flow_queue[p][f] = (f + p) % SHARES;
      end
    end

    // reset
    repeat (6) @(negedge mgmt_clk);
    mgmt_rst_n = 1;
    repeat (24) @(negedge clk);
    rst_n = 1;

    // every miss inserts, written while the ports are idle
    register_write(TOP_BASE + {4'h0, TOP_SAMPLE_PROBABILITY}, 32'h0000_FFFF);
    model.register_write(TOP_BASE + {4'h0, TOP_SAMPLE_PROBABILITY}, 32'h0000_FFFF);
    while (!model.sweep_done(cycle))
      @(negedge clk);

    // shares, each written into the loop, which keeps it with no gain and no depth
    traffic_on = 1;
    for (int p = 0; p < PORTS; p++)
      for (int q = 0; q < SHARES; q++)
        loop_write(FAIR_BASE + FAIR_LOOP_SHARE + 16'(p * 16 + q), 32'(SHARE_TABLE[q] + 997 * p));
    while (cycle < model.release_edge + TRAFFIC_CYCLES)
      @(negedge clk);
    traffic_on = 0;
    repeat (VERDICT_LATENCY + 8) @(negedge clk);

    total_edges = 0;
    for (int p = 0; p < PORTS; p++) begin
      $display("port %0d: %0d candidates, %0d third-digit edges, edges by digit %0d %0d %0d %0d %0d %0d %0d", p,
               candidates[p], edges[p], edge_digit[p][0], edge_digit[p][1], edge_digit[p][2], edge_digit[p][3],
               edge_digit[p][4], edge_digit[p][5], edge_digit[p][6]);
      if (edges[p] < EDGES_MIN)
        fail($sformatf("bench: port %0d reached %0d third-digit edges, fewer than %0d", p, edges[p], EDGES_MIN));
      total_edges += edges[p];
    end
    $display("FIGURE cycles %0d", cycle);
    $display("divider: %0d verdicts checked, %0d drops, %0d checks, %0d third-digit edges", verdicts_seen,
             drops_seen, checks, total_edges);
    if (errors != 0 || verdicts_seen == 0)
      $display("BENCH FAIL divider: %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
