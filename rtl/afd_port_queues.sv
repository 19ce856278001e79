// Per-queue fair shares and verdict counters, and the port's error counters.
module afd_port_queues
  import afd_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   fs_valid,
  input  logic [QUEUE_BITS-1:0]  fs_queue,
  input  logic [SHARE_BITS-1:0]  fs_share,

  input  logic [QUEUE_BITS-1:0]  share_queue,
  output logic [SHARE_BITS-1:0]  share,

  input  logic                   count_valid,
  input  logic                   count_drop,
  input  logic                   count_protocol_error,
  input  logic                   count_queue_error,
  input  logic [QUEUE_BITS-1:0]  count_queue,

  output logic [SHARE_BITS-1:0]  fair_share      [QUEUES_PER_PORT],
  output logic [31:0]            packets         [QUEUES_PER_PORT],
  output logic [31:0]            drops           [QUEUES_PER_PORT],
  output logic [31:0]            protocol_errors,
  output logic [31:0]            queue_errors
);

  // BROADCAST INPUT
  logic                  broadcast_valid;
  logic [QUEUE_BITS-1:0] broadcast_queue;
  logic [SHARE_BITS-1:0] broadcast_share;
  logic                  broadcast_clk;

  afd_clock_gate u_broadcast_gate (
    .clk      (clk),
    .enable   (fs_valid),
    .scan_en  (scan_en),
    .gated_clk(broadcast_clk)
  );

  always_ff @(posedge clk) begin
    broadcast_valid <= fs_valid;
  end

  always_ff @(posedge broadcast_clk) begin
    broadcast_queue <= fs_queue;
    broadcast_share <= fs_share;
  end

  // Each bank below loads rarely, so it runs on its own gated clock and
  // takes its reset value through the same enable.
  for (genvar queue = 0; queue < QUEUES_PER_PORT; queue++) begin : g_queue
    logic share_enable;
    logic packet_enable;
    logic drop_enable;
    logic share_clk;
    logic packet_clk;
    logic drop_clk;
    logic counted;
    logic [SHARE_BITS-1:0] share_value;
    logic [31:0] packet_count;
    logic [31:0] drop_count;

    // FAIR SHARE
    assign share_enable = reset | (broadcast_valid & (broadcast_queue == QUEUE_BITS'(queue)));

    afd_clock_gate u_share_gate (
      .clk      (clk),
      .enable   (share_enable),
      .scan_en  (scan_en),
      .gated_clk(share_clk)
    );

    always_ff @(posedge share_clk) begin
      share_value <= reset ? SHARE_MAX_RESET : broadcast_share;
    end

    assign fair_share[queue] = share_value;

    // PACKETS AND DROPS
    assign counted = count_valid & ~count_queue_error & (count_queue == QUEUE_BITS'(queue));
    assign packet_enable = reset | counted;
    assign drop_enable = reset | (counted & count_drop);

    afd_clock_gate u_packet_gate (
      .clk      (clk),
      .enable   (packet_enable),
      .scan_en  (scan_en),
      .gated_clk(packet_clk)
    );

    afd_clock_gate u_drop_gate (
      .clk      (clk),
      .enable   (drop_enable),
      .scan_en  (scan_en),
      .gated_clk(drop_clk)
    );

    always_ff @(posedge packet_clk) begin
      packet_count <= reset ? '0 : packet_count + 1'b1;
    end

    always_ff @(posedge drop_clk) begin
      drop_count <= reset ? '0 : drop_count + 1'b1;
    end

    assign packets[queue] = packet_count;
    assign drops[queue] = drop_count;
  end

  // SHARE READ FOR STAGE 2
  always_comb begin
    share = SHARE_MAX_RESET;
    for (int queue = 0; queue < QUEUES_PER_PORT; queue++) begin
      if (share_queue == QUEUE_BITS'(queue)) begin
        share = fair_share[queue];
      end
    end
  end

  // ERROR COUNTERS
  logic protocol_enable;
  logic queue_enable;
  logic protocol_clk;
  logic queue_clk;

  assign protocol_enable = reset | (count_valid & count_protocol_error);
  assign queue_enable = reset | (count_valid & count_queue_error);

  afd_clock_gate u_protocol_gate (
    .clk      (clk),
    .enable   (protocol_enable),
    .scan_en  (scan_en),
    .gated_clk(protocol_clk)
  );

  afd_clock_gate u_queue_gate (
    .clk      (clk),
    .enable   (queue_enable),
    .scan_en  (scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge protocol_clk) begin
    protocol_errors <= reset ? '0 : protocol_errors + 1'b1;
  end

  always_ff @(posedge queue_clk) begin
    queue_errors <= reset ? '0 : queue_errors + 1'b1;
  end

endmodule
