// Descriptor intake of one port: pin register, random draws and epoch stamp.
module afd_top_intake
  import afd_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   dsc_valid,
  input  logic [TUPLE_BITS-1:0]  dsc_tuple,
  input  logic [LENGTH_BITS-1:0] dsc_length,
  input  logic [QUEUE_BITS-1:0]  dsc_queue,
  input  logic [HANDLE_BITS-1:0] dsc_handle,

  input  logic [RANDOM_BITS-1:0] sample_probability,
  input  logic [EPOCH_BITS-1:0]  epoch,
  input  logic                   sample_seed_load,
  input  logic [31:0]            sample_seed,
  input  logic                   random_seed_load,
  input  logic [31:0]            random_seed,

  output logic                   in_valid,
  output logic [TUPLE_BITS-1:0]  in_tuple,
  output logic [LENGTH_BITS-1:0] in_length,
  output logic [QUEUE_BITS-1:0]  in_queue,
  output logic [HANDLE_BITS-1:0] in_handle,
  output logic                   in_sample,
  output logic [RANDOM_BITS-1:0] in_random,
  output logic [EPOCH_BITS-1:0]  in_epoch
);

  // Sixteen Galois steps, shift left, flattened into an XOR network of the state.
  function automatic logic [31:0] leap(input logic [31:0] state, input logic [31:0] taps);
    logic [31:0] next;
    next = state;
    for (int step = 0; step < RANDOM_BITS; step++) begin
      next = {next[30:0], 1'b0} ^ (next[31] ? taps : 32'h0);
    end
    return next;
  endfunction

  logic                   pin_valid;
  logic [TUPLE_BITS-1:0]  pin_tuple;
  logic [LENGTH_BITS-1:0] pin_length;
  logic [QUEUE_BITS-1:0]  pin_queue;
  logic [HANDLE_BITS-1:0] pin_handle;
  logic                   pin_enabled;          // logic out of reset when the pin register loaded
  logic                   accepted;
  logic [31:0]            sample_state;
  logic [31:0]            random_state;
  logic [31:0]            sample_next;
  logic [31:0]            random_next;
  logic                   intake_enable;
  logic                   intake_clk;

  // PIN REGISTER (T0)
  // The pin flops take no reset, so the acceptance is decided by a copy of the
  // reset taken at the same edge.
  always_ff @(posedge clk) begin
    pin_valid <= dsc_valid;
    pin_tuple <= dsc_tuple;
    pin_length <= dsc_length;
    pin_queue <= dsc_queue;
    pin_handle <= dsc_handle;
    pin_enabled <= rst_n;
  end

  assign accepted = pin_valid & pin_enabled;

  // LFSRS
  assign sample_next = leap(sample_state, SAMPLE_LFSR_POLY);
  assign random_next = leap(random_state, RANDOM_LFSR_POLY);

  // The LFSRs and the intake register change only with a descriptor, a seed
  // write or a reset, so they share one gated clock.
  assign intake_enable = ~rst_n | pin_valid | sample_seed_load | random_seed_load;

  afd_clock_gate u_intake_gate (
    .clk      (clk),
    .enable   (intake_enable),
    .scan_en  (scan_en),
    .gated_clk(intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    if (!rst_n) begin
      sample_state <= SAMPLE_SEED_RESET[PORT];
      random_state <= RANDOM_SEED_RESET[PORT];
    end else begin
      if (sample_seed_load) begin
        sample_state <= sample_seed;
      end else if (accepted) begin
        sample_state <= sample_next;
      end
      if (random_seed_load) begin
        random_state <= random_seed;
      end else if (accepted) begin
        random_state <= random_next;
      end
    end
  end

  // INTAKE REGISTER (T1)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accepted;
    end
  end

  // The partition reads the descriptor fields only in a cycle with in_valid,
  // so between descriptors they hold and the wires to the partition stay quiet.
  always_ff @(posedge intake_clk) begin
    in_tuple <= pin_tuple;
    in_length <= pin_length;
    in_queue <= pin_queue;
    in_sample <= sample_next[31:16] < sample_probability;
    in_random <= random_next[31:16];
  end

  // The handle reaches the verdict pins 18 cycles later whether or not a
  // descriptor came with it, and the scrubbers read the epoch in every cycle.
  always_ff @(posedge clk) begin
    in_handle <= pin_handle;
    in_epoch <= epoch;
  end

endmodule
