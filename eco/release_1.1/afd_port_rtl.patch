diff --git a/rtl/afd_pkg.sv b/rtl/afd_pkg.sv
index 010f850..b987944 100644
--- a/rtl/afd_pkg.sv
+++ b/rtl/afd_pkg.sv
@@ -26,6 +26,7 @@ package afd_pkg;
   localparam int COUNTER_BITS = 24;
   localparam int SET_BITS = 8;
   localparam int STALE_LAG = 24;                      // lag at which a way is stale
+  localparam int SCRUB_WAIT = 63;                     // busy cycles before a scrubber claims a write
   localparam int WORD_TAG_LSB = 0;
   localparam int WORD_COUNTER_LSB = 27;
   localparam int WORD_EPOCH_LSB = 51;
diff --git a/rtl/afd_port.sv b/rtl/afd_port.sv
index 3bd5e6c..1b868b0 100644
--- a/rtl/afd_port.sv
+++ b/rtl/afd_port.sv
@@ -129,9 +129,11 @@ module afd_port
   logic [WAYS-1:0]         scrub_read;
   logic [WAYS-1:0]         scrub_write;
   logic [SET_BITS-1:0]     scrub_position [WAYS];
+  logic [WAYS-1:0]         scrub_claim;
   logic                    post_pending;
   logic                    post_done;
   logic                    post_any;
+  logic [WAYS-1:0]         post_write;
   logic [WAYS-1:0]         idle;
   logic [63:0]             read_data [WAYS];
 
@@ -153,9 +155,11 @@ module afd_port
     .scrub_read       (scrub_read),
     .scrub_write      (scrub_write),
     .scrub_set        (scrub_position),
+    .scrub_claim      (scrub_claim),
     .post_pending     (post_pending),
     .post_done        (post_done),
     .post_any         (post_any),
+    .post_write       (post_write),
     .idle             (idle),
     .read_data        (read_data)
   );
@@ -205,6 +209,7 @@ module afd_port
     .flight_tag       (flight_tag),
     .flight_new       (flight_new),
     .flight_invalidate(flight_invalidate),
+    .flight_claimed   (scrub_claim),
     .s3_valid         (s3_valid),
     .s3_touch         (s3_touch),
     .s3_protocol_error(s3_protocol_error),
@@ -290,6 +295,7 @@ module afd_port
       .reset      (reset),
       .active     (sweep_done),
       .idle       (idle[way]),
+      .posted     (post_write[way]),
       .epoch      (epoch),
       .read_data  (read_data[way]),
       .s2_touch   (s2_touch),
@@ -301,6 +307,7 @@ module afd_port
       .post_any   (post_any),
       .scrub_read (scrub_read[way]),
       .scrub_write(scrub_write[way]),
+      .claim      (scrub_claim[way]),
       .position   (scrub_position[way])
     );
   end
diff --git a/rtl/afd_port_lookup.sv b/rtl/afd_port_lookup.sv
index 2e9ad58..12de242 100644
--- a/rtl/afd_port_lookup.sv
+++ b/rtl/afd_port_lookup.sv
@@ -28,6 +28,7 @@ module afd_port_lookup
   input  logic [TAG_BITS-1:0]     flight_tag,
   input  logic [WAYS-1:0]         flight_new,
   input  logic [WAYS-1:0]         flight_invalidate,
+  input  logic [WAYS-1:0]         flight_claimed, // ways whose posted write a scrubber takes
 
   output logic                    s3_valid,
   output logic                    s3_touch,
@@ -58,13 +59,16 @@ module afd_port_lookup
   endfunction
 
   // IN-FLIGHT WORD
-  // The in-flight word decays from its own epoch, so a tick since it was
-  // built halves its counter once more.
+  // The in-flight word decays from its own epoch, so each increment since
+  // it was built halves its counter once more. A way whose posted write is
+  // claimed keeps its memory data. A forwarded hit drops the posted new
+  // word, so the hit path needs no claim mask.
   logic                    flight_set_equal;
   logic [EPOCH_BITS-1:0]   flight_lag;
   logic                    flight_stale;
   logic                    flight_tag_equal;
   logic [WAYS-1:0]         flight_use;
+  logic [WAYS-1:0]         flight_kept;
   logic [WAYS-1:0]         flight_blocks;
   logic                    flight_present;
   logic                    flight_hit;
@@ -75,7 +79,8 @@ module afd_port_lookup
   assign flight_stale = is_stale(flight_lag);
   assign flight_tag_equal = flight_tag == s2_tag;
   assign flight_use = flight_set_equal ? flight_new : '0;
-  assign flight_blocks = flight_set_equal ? (flight_new | flight_invalidate) : '0;
+  assign flight_kept = flight_use & ~flight_claimed;
+  assign flight_blocks = flight_set_equal ? ((flight_new | flight_invalidate) & ~flight_claimed) : '0;
   assign flight_present = |flight_use;
   assign flight_hit = s2_touch & flight_present & ~flight_stale & flight_tag_equal;
   assign flight_decayed = flight_counter >> flight_lag[SHIFT_BITS-1:0];
@@ -157,8 +162,8 @@ module afd_port_lookup
     s3_epoch <= s2_epoch;
     s3_fair <= s2_fair;
     s3_hit_way <= hit_way;
-    s3_live <= way_live | (flight_stale ? '0 : flight_use);
-    s3_stale <= way_stale | (flight_stale ? flight_use : '0);
+    s3_live <= way_live | (flight_stale ? '0 : flight_kept);
+    s3_stale <= way_stale | (flight_stale ? flight_kept : '0);
     s3_decayed[WAYS] <= flight_decayed;
     for (int way = 0; way < WAYS; way++) begin
       s3_decayed[way] <= way_decayed[way];
diff --git a/rtl/afd_port_scrub.sv b/rtl/afd_port_scrub.sv
index 2534e49..993978b 100644
--- a/rtl/afd_port_scrub.sv
+++ b/rtl/afd_port_scrub.sv
@@ -1,4 +1,4 @@
-// Scrubber of one way: invalidates stale words in the memory's idle cycles.
+// Scrubber of one way: invalidates stale words in idle or claimed cycles of its memory.
 module afd_port_scrub
   import afd_pkg::*;
 (
@@ -6,6 +6,7 @@ module afd_port_scrub
   input  logic                  reset,
   input  logic                  active,         // the sweep has finished
   input  logic                  idle,           // no descriptor read or write on this way
+  input  logic                  posted,         // a posted write goes to this way
   input  logic [EPOCH_BITS-1:0] epoch,
   input  logic [63:0]           read_data,
 
@@ -19,17 +20,21 @@ module afd_port_scrub
 
   output logic                  scrub_read,
   output logic                  scrub_write,
+  output logic                  claim,          // the posted write to this way is dropped
   output logic [SET_BITS-1:0]   position
 );
 
+  localparam int WAIT_BITS = $clog2(SCRUB_WAIT + 1);
+
   typedef enum logic [1:0] {
     READ  = 2'd0,
     CHECK = 2'd1,
     WRITE = 2'd2
   } phase_t;
 
-  phase_t phase;
-  logic   cancel;
+  phase_t               phase;
+  logic                 cancel;
+  logic [WAIT_BITS-1:0] wait_count;             // busy cycles since the last turn
 
   // SETS HELD BY DESCRIPTORS
   logic stage2_on_set;
@@ -47,11 +52,24 @@ module afd_port_scrub
   assign lag = epoch - read_data[WORD_EPOCH_LSB +: EPOCH_BITS];
   assign doomed = read_data[WORD_VALID] & (lag >= EPOCH_BITS'(STALE_LAG));
 
+  // TURNS
+  // A way that descriptors write in every write cycle is never idle, so
+  // after SCRUB_WAIT busy cycles the scrubber takes the next cycle with a
+  // posted write to its way. The table then drops that write.
+  logic working;
+  logic waited;
+  logic turn;
+
+  assign working = active & ((phase == READ) | (phase == WRITE));
+  assign waited = wait_count == WAIT_BITS'(SCRUB_WAIT);
+  assign turn = working & (idle | (waited & posted));
+
   // REQUESTS
   // Stage 2 holds the set read in the previous cycle, which is the last
   // read that can fall between the scrubber's read and its write.
-  assign scrub_read = active & (phase == READ) & idle & ~held;
-  assign scrub_write = active & (phase == WRITE) & idle & ~cancel & ~stage2_on_set;
+  assign scrub_read = turn & (phase == READ) & ~held;
+  assign scrub_write = turn & (phase == WRITE) & ~cancel & ~stage2_on_set;
+  assign claim = (scrub_read | scrub_write) & ~idle;
 
   // STATE
   always_ff @(posedge clk) begin
@@ -59,10 +77,16 @@ module afd_port_scrub
       phase <= READ;
       cancel <= 1'b0;
       position <= '0;
+      wait_count <= '0;
     end else if (active) begin
+      if (turn) begin
+        wait_count <= '0;
+      end else if (working && !waited) begin
+        wait_count <= wait_count + 1'b1;
+      end
       case (phase)
         READ: begin
-          if (idle) begin
+          if (turn) begin
             if (held) begin
               position <= position + 1'b1;
             end else begin
@@ -83,7 +107,7 @@ module afd_port_scrub
           end
         end
         WRITE: begin
-          if (idle) begin
+          if (turn) begin
             phase <= READ;
             position <= position + 1'b1;
           end else if (conflict) begin
diff --git a/rtl/afd_port_table.sv b/rtl/afd_port_table.sv
index 7752861..5d36380 100644
--- a/rtl/afd_port_table.sv
+++ b/rtl/afd_port_table.sv
@@ -24,10 +24,12 @@ module afd_port_table
   input  logic [WAYS-1:0]         scrub_read,
   input  logic [WAYS-1:0]         scrub_write,
   input  logic [SET_BITS-1:0]     scrub_set [WAYS],
+  input  logic [WAYS-1:0]         scrub_claim,    // the scrubber takes a posted write cycle
 
   output logic                    post_pending,   // the in-flight register holds writes
   output logic                    post_done,      // they leave in this cycle
   output logic                    post_any,       // and at least one is written
+  output logic [WAYS-1:0]         post_write,     // ways written, before claims
   output logic [WAYS-1:0]         idle,
   output logic [63:0]             read_data [WAYS]
 );
@@ -38,7 +40,6 @@ module afd_port_table
   // that descriptor forwards it and writes the merged word.
   logic            merge;
   logic [WAYS-1:0] post_new;
-  logic [WAYS-1:0] post_write;
 
   assign post_pending = |(flight_new | flight_invalidate);
   assign post_done = post_pending & ~read_request;
@@ -48,6 +49,15 @@ module afd_port_table
   assign post_any = |post_write;
   assign idle = (sweep_write | read_request) ? '0 : ~post_write;
 
+  // CLAIMED WAYS
+  // A claimed way loses its part of the posted write for good. A scrubber
+  // write in a claimed cycle stores the new word's fields with the valid
+  // bit clear, which is an invalid word like any other, so only the valid
+  // bit waits for the claim.
+  logic [WAYS-1:0] grant_write;
+
+  assign grant_write = post_write & ~scrub_claim;
+
   logic [63:0] new_word;
 
   assign new_word = {1'b1, flight_epoch, flight_counter, flight_tag};
@@ -61,10 +71,10 @@ module afd_port_table
     logic [63:0]         write_data;
 
     assign enable = sweep_write | read_request | post_write[way] | scrub_read[way] | scrub_write[way];
-    assign write_enable = sweep_write | post_write[way] | scrub_write[way];
-    assign other_set = sweep_write ? sweep_set : (post_write[way] ? flight_set : scrub_set[way]);
+    assign write_enable = sweep_write | grant_write[way] | scrub_write[way];
+    assign other_set = sweep_write ? sweep_set : (grant_write[way] ? flight_set : scrub_set[way]);
     assign address = read_request ? read_set : other_set;
-    assign write_data = post_new[way] ? new_word : '0;
+    assign write_data = post_new[way] ? {~scrub_write[way], new_word[62:0]} : '0;
 
     afd_sram_256x64 u_sram (
       .clk         (clk),
