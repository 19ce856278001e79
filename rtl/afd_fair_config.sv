// Fair-share registers, targets and the configuration-bus access sequencer.
module afd_fair_config
  import afd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         cfg_req,
  input  logic                         cfg_write,
  input  logic [11:0]                  cfg_addr,
  input  logic [SHARE_BITS-1:0]        cfg_wdata,
  output logic                         cfg_ack,
  output logic [31:0]                  cfg_rdata,

  input  logic                         gap_open,
  input  logic                         init_done,
  input  logic [15:0]                  pass_count,
  input  logic [GLOBAL_QUEUE_BITS-1:0] read_queue,
  input  logic [DEPTH_BITS-1:0]        read_depth,
  input  logic [63:LOOP_DEPTH_LSB]      state_word,

  output logic                         control_enable,
  output logic [15:0]                  loop_cycles,
  output logic [GAIN_BITS-1:0]         ki,
  output logic [GAIN_BITS-1:0]         kp,
  output logic [SHARE_BITS-1:0]        share_min,
  output logic [SHARE_BITS-1:0]        share_max,
  output logic [DEPTH_BITS-1:0]        read_target,

  output logic                         access_read,
  output logic                         access_write,
  output logic [GLOBAL_QUEUE_BITS-1:0] access_queue,
  output logic [SHARE_BITS-1:0]        access_share
);

  logic                  pin_req;
  logic                  pin_write;
  logic [11:0]           pin_addr;
  logic [SHARE_BITS-1:0] pin_wdata;
  logic                  pending;
  logic                  pending_write;
  logic [11:0]           pending_addr;
  logic [SHARE_BITS-1:0] pending_wdata;
  logic                  state_wait;
  logic                  state_field;    // 1: previous depth, 0: share
  logic                  serve;
  logic [3:0]            group;
  logic                  queue_mapped;
  logic                  state_access;
  logic [31:0]           register_rdata;
  logic [DEPTH_BITS-1:0] target [PORTS][QUEUES_PER_PORT];
  logic                  pending_clk;
  logic                  register_write;
  logic                  settings_load;
  logic                  settings_clk;
  logic                  target_write;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    pin_req <= cfg_req;
    pin_write <= cfg_write;
    pin_addr <= cfg_addr;
    pin_wdata <= cfg_wdata;
  end

  // PENDING ACCESS
  afd_clock_gate u_pending_gate (
    .clk      (clk),
    .enable   (pin_req),
    .scan_en  (scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_write <= pin_write;
    pending_addr <= pin_addr;
    pending_wdata <= pin_wdata;
  end

  // DECODE
  assign group = pending_addr[11:8];
  assign access_queue = pending_addr[GLOBAL_QUEUE_BITS-1:0];
  assign queue_mapped = pending_addr[7:GLOBAL_QUEUE_BITS] == '0 && 32'(pending_addr[QUEUE_BITS-1:0]) < QUEUES_PER_PORT;
  assign state_access = queue_mapped && (group == FAIR_LOOP_SHARE[11:8] || group == FAIR_LOOP_PREVIOUS[11:8]);
  assign serve = pending && gap_open && !state_wait;
  assign access_read = serve && state_access && !pending_write;
  assign access_write = serve && queue_mapped && group == FAIR_LOOP_SHARE[11:8] && pending_write;
  assign access_share = pending_wdata[SHARE_BITS-1:0];

  // SEQUENCER
  // An access waits for the gap between passes, and a loop-state read takes
  // one more cycle for the register file.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      state_wait <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
      if (pin_req) begin
        pending <= 1'b1;
      end else if (state_wait) begin
        pending <= 1'b0;
        state_wait <= 1'b0;
        cfg_ack <= 1'b1;
        cfg_rdata <= state_field ? 32'(state_word[LOOP_SHARE_LSB-1:LOOP_DEPTH_LSB])
                                 : 32'(state_word[63:LOOP_SHARE_LSB]);
      end else if (serve) begin
        if (access_read) begin
          state_wait <= 1'b1;
        end else begin
          pending <= 1'b0;
          cfg_ack <= 1'b1;
          cfg_rdata <= pending_write ? 32'h0 : register_rdata;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access_read) begin
      state_field <= group == FAIR_LOOP_PREVIOUS[11:8];
    end
  end

  // REGISTERS
  // The six settings share one gated clock, which rises only for a write to
  // one of them or for the reset.
  assign register_write = serve && pending_write;
  assign settings_load = !rst_n || (register_write && pending_addr <= FAIR_SHARE_MAX);

  afd_clock_gate u_settings_gate (
    .clk      (clk),
    .enable   (settings_load),
    .scan_en  (scan_en),
    .gated_clk(settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!rst_n) begin
      control_enable <= 1'b1;
      loop_cycles <= LOOP_CYCLES_RESET;
      ki <= '0;
      kp <= '0;
      share_min <= '0;
      share_max <= SHARE_MAX_RESET;
    end else begin
      if (pending_addr == FAIR_CONTROL) begin
        control_enable <= pending_wdata[0];
      end
      if (pending_addr == FAIR_LOOP_CYCLES) begin
        loop_cycles <= pending_wdata[15:0] < LOOP_CYCLES_MIN ? LOOP_CYCLES_MIN : pending_wdata[15:0];
      end
      if (pending_addr == FAIR_KI) begin
        ki <= pending_wdata[GAIN_BITS-1:0];
      end
      if (pending_addr == FAIR_KP) begin
        kp <= pending_wdata[GAIN_BITS-1:0];
      end
      if (pending_addr == FAIR_SHARE_MIN) begin
        share_min <= pending_wdata[SHARE_BITS-1:0];
      end
      if (pending_addr == FAIR_SHARE_MAX) begin
        share_max <= pending_wdata[SHARE_BITS-1:0];
      end
    end
  end

  // TARGETS
  // The targets of each port share a gated clock, which rises only for a
  // write to one of them or for the reset. Each entry keeps its own load.
  assign target_write = register_write && group == FAIR_TARGET[11:8] && queue_mapped;

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic                  enable;
    logic                  port_clk;
    logic [DEPTH_BITS-1:0] value [QUEUES_PER_PORT];

    assign enable = !rst_n || (target_write && access_queue[5:4] == 2'(port));

    afd_clock_gate u_gate (
      .clk      (clk),
      .enable   (enable),
      .scan_en  (scan_en),
      .gated_clk(port_clk)
    );

    always_ff @(posedge port_clk) begin
      for (int queue = 0; queue < QUEUES_PER_PORT; queue++) begin
        if (!rst_n) begin
          value[queue] <= '0;
        end else if (target_write && access_queue == GLOBAL_QUEUE_BITS'(port * 16 + queue)) begin
          value[queue] <= pending_wdata[DEPTH_BITS-1:0];
        end
      end
    end

    assign target[port] = value;
  end

  // The loop and the register accesses share this read port, as they do the
  // depth array's, because they never meet.
  assign read_target = target[read_queue[5:4]][read_queue[3:0]];

  // READ DATA
  always_comb begin
    register_rdata = 32'h0;
    if (pending_addr == FAIR_CONTROL) begin
      register_rdata = {31'h0, control_enable};
    end
    if (pending_addr == FAIR_LOOP_CYCLES) begin
      register_rdata = {16'h0, loop_cycles};
    end
    if (pending_addr == FAIR_KI) begin
      register_rdata = {16'h0, ki};
    end
    if (pending_addr == FAIR_KP) begin
      register_rdata = {16'h0, kp};
    end
    if (pending_addr == FAIR_SHARE_MIN) begin
      register_rdata = {8'h0, share_min};
    end
    if (pending_addr == FAIR_SHARE_MAX) begin
      register_rdata = {8'h0, share_max};
    end
    if (pending_addr == FAIR_STATUS) begin
      register_rdata = {pass_count, 15'h0, init_done};
    end
    if (queue_mapped && group == FAIR_TARGET[11:8]) begin
      register_rdata = 32'(read_target);
    end
    if (queue_mapped && group == FAIR_DEPTH[11:8]) begin
      register_rdata = 32'(read_depth);
    end
  end

endmodule
