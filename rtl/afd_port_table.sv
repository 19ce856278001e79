// Flow-table memories and the arbitration of their ports.
module afd_port_table
  import afd_pkg::*;
(
  input  logic                    clk,

  input  logic                    sweep_write,
  input  logic [SET_BITS-1:0]     sweep_set,

  input  logic                    read_request,
  input  logic [SET_BITS-1:0]     read_set,

  input  logic                    s2_touch,
  input  logic [SET_BITS-1:0]     s2_set,
  input  logic [TAG_BITS-1:0]     s2_tag,

  input  logic [SET_BITS-1:0]     flight_set,
  input  logic [EPOCH_BITS-1:0]   flight_epoch,
  input  logic [COUNTER_BITS-1:0] flight_counter,
  input  logic [TAG_BITS-1:0]     flight_tag,
  input  logic [WAYS-1:0]         flight_new,
  input  logic [WAYS-1:0]         flight_invalidate,

  input  logic [WAYS-1:0]         scrub_read,
  input  logic [WAYS-1:0]         scrub_write,
  input  logic [SET_BITS-1:0]     scrub_set [WAYS],

  output logic                    post_pending,   // the in-flight register holds writes
  output logic                    post_done,      // they leave in this cycle
  output logic                    post_any,       // and at least one is written
  output logic [WAYS-1:0]         idle,
  output logic [63:0]             read_data [WAYS]
);

  // POSTED WRITES
  // A read holds the ports, so the writes wait one cycle. The new word is
  // dropped when the descriptor in stage 3 has its set and tag, because
  // that descriptor forwards it and writes the merged word.
  logic            merge;
  logic [WAYS-1:0] post_new;
  logic [WAYS-1:0] post_write;

  assign post_pending = |(flight_new | flight_invalidate);
  assign post_done = post_pending & ~read_request;
  assign merge = s2_touch & (s2_set == flight_set) & (s2_tag == flight_tag);
  assign post_new = (post_done & ~merge) ? flight_new : '0;
  assign post_write = post_new | (post_done ? flight_invalidate : '0);
  assign post_any = |post_write;
  assign idle = (sweep_write | read_request) ? '0 : ~post_write;

  logic [63:0] new_word;

  assign new_word = {1'b1, flight_epoch, flight_counter, flight_tag};

  // MEMORIES
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic                enable;
    logic                write_enable;
    logic [SET_BITS-1:0] other_set;
    logic [SET_BITS-1:0] address;
    logic [63:0]         write_data;

    assign enable = sweep_write | read_request | post_write[way] | scrub_read[way] | scrub_write[way];
    assign write_enable = sweep_write | post_write[way] | scrub_write[way];
    assign other_set = sweep_write ? sweep_set : (post_write[way] ? flight_set : scrub_set[way]);
    assign address = read_request ? read_set : other_set;
    assign write_data = post_new[way] ? new_word : '0;

    afd_sram_256x64 u_sram (
      .clk         (clk),
      .enable      (enable),
      .write_enable(write_enable),
      .address     (address),
      .write_data  (write_data),
      .read_data   (read_data[way])
    );
  end

endmodule
