// Scrubber of one way: invalidates stale words in the memory's idle cycles.
module afd_port_scrub
  import afd_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  active,         // the sweep has finished
  input  logic                  idle,           // no descriptor read or write on this way
  input  logic [EPOCH_BITS-1:0] epoch,
  input  logic [63:0]           read_data,

  input  logic                  s2_touch,
  input  logic [SET_BITS-1:0]   s2_set,
  input  logic                  s3_touch,
  input  logic [SET_BITS-1:0]   s3_set,
  input  logic                  flight_held,    // a descriptor in stage 4 or its writes pending
  input  logic [SET_BITS-1:0]   flight_set,
  input  logic                  post_any,

  output logic                  scrub_read,
  output logic                  scrub_write,
  output logic [SET_BITS-1:0]   position
);

  typedef enum logic [1:0] {
    READ  = 2'd0,
    CHECK = 2'd1,
    WRITE = 2'd2
  } phase_t;

  phase_t phase;
  logic   cancel;

  // SETS HELD BY DESCRIPTORS
  logic stage2_on_set;
  logic held;
  logic conflict;

  assign stage2_on_set = s2_touch & (s2_set == position);
  assign held = stage2_on_set | (s3_touch & (s3_set == position)) | (flight_held & (flight_set == position));
  assign conflict = stage2_on_set | (post_any & (flight_set == position));

  // STALE TEST OF THE WORD READ
  logic [EPOCH_BITS-1:0] lag;
  logic                  doomed;

  assign lag = epoch - read_data[WORD_EPOCH_LSB +: EPOCH_BITS];
  assign doomed = read_data[WORD_VALID] & (lag >= EPOCH_BITS'(STALE_LAG));

  // REQUESTS
  // Stage 2 holds the set read in the previous cycle, which is the last
  // read that can fall between the scrubber's read and its write.
  assign scrub_read = active & (phase == READ) & idle & ~held;
  assign scrub_write = active & (phase == WRITE) & idle & ~cancel & ~stage2_on_set;

  // STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= READ;
      cancel <= 1'b0;
      position <= '0;
    end else if (active) begin
      case (phase)
        READ: begin
          if (idle) begin
            if (held) begin
              position <= position + 1'b1;
            end else begin
              phase <= CHECK;
              cancel <= 1'b0;
            end
          end
        end
        CHECK: begin
          if (doomed) begin
            phase <= WRITE;
          end else begin
            phase <= READ;
            position <= position + 1'b1;
          end
          if (conflict) begin
            cancel <= 1'b1;
          end
        end
        WRITE: begin
          if (idle) begin
            phase <= READ;
            position <= position + 1'b1;
          end else if (conflict) begin
            cancel <= 1'b1;
          end
        end
        default: begin
          phase <= READ;
        end
      endcase
    end
  end

  // Only the valid bit and the epoch of the word are read here.
  logic unused_data;
  assign unused_data = ^read_data[WORD_EPOCH_LSB-1:0];

endmodule
