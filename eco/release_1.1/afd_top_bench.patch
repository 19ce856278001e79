diff --git a/tb/afd_tb.sv b/tb/afd_tb.sv
index 82998c0..23af9cf 100644
--- a/tb/afd_tb.sv
+++ b/tb/afd_tb.sv
@@ -179,7 +179,9 @@ module afd_tb;
       sampled_report[p].queue = dep_queue[p];
       sampled_report[p].depth = dep_depth[p];
     end
+    busy_before(cycle);
     model.step(cycle, rst_n === 1'b1, sampled_descriptor, sampled_report);
+    busy_after(cycle);
     if (!model.in_reset)
       core_checking = 1;
     cycle = cycle + 1;
@@ -248,6 +250,136 @@ module afd_tb;
     end
   end
 
+  // BUSY WAYS
+  // A scrubber can claim a write only once its way has been busy for 64 cycles in a row, and the model has
+  // no claims. Every run follows the reads and posted writes of each way from the descriptors and the
+  // model's table, and fails where a way could have been busy that long. The model invalidates stale ways
+  // that a scrubber may already have cleared, so the count can only run high.
+
+  localparam int CLAIM_BUSY = 64;                    // busy cycles in a row, the claimed one included
+
+  typedef struct {
+    bit table_access;
+    logic [SET_BITS-1:0] set;
+    logic [TAG_BITS-1:0] tag;
+    logic [WAYS-1:0] new_word;
+    logic [WAYS-1:0] invalidated;
+  } table_access_t;
+
+  table_access_t access_history [PORTS][8];          // by cycle modulo 8
+  flow_word_t set_before [PORTS][WAYS];
+  int busy_run [PORTS][WAYS];
+  int busy_longest;
+  int busy_longest_port;
+  int busy_longest_way;
+  int busy_longest_cycle;
+  int claims_possible;                               // at most one per 64 busy cycles of a way
+
+  // Both CRCs start from zero and are linear, so the set and tag of a tuple are the XOR of one table
+  // entry per tuple byte. This keeps the monitor from hashing every descriptor a second time.
+  localparam int TUPLE_BYTES = TUPLE_BITS / 8;
+
+  logic [TAG_BITS+SET_BITS-1:0] byte_hash [TUPLE_BYTES][256];
+
+  initial begin
+    logic [TUPLE_BITS-1:0] tuple;
+    logic [31:0] tag;
+    for (int b = 0; b < TUPLE_BYTES; b++) begin
+      for (int v = 0; v < 256; v++) begin
+        tuple = '0;
+        tuple[8 * b +: 8] = 8'(v);
+        tag = tag_hash(tuple);
+        byte_hash[b][v] = {tag[TAG_BITS-1:0], set_hash(tuple)};
+      end
+    end
+  end
+
+  // Before the model's step: the table descriptors of cycle n, and their sets as they stand.
+  function automatic void busy_before(input int n);
+    table_access_t entry;
+    logic [TAG_BITS+SET_BITS-1:0] hash;
+    for (int p = 0; p < PORTS; p++) begin
+      entry = '{default: 0};
+      entry.table_access = rst_n === 1'b1 && sampled_descriptor[p].valid && model.accepted(n) &&
+                           !model.previous_valid[p] && int'(sampled_descriptor[p].queue) < QUEUES_PER_PORT &&
+                           model.sweep_done(n);
+      if (entry.table_access) begin
+        hash = '0;
+        for (int b = 0; b < TUPLE_BYTES; b++)
+          hash ^= byte_hash[b][sampled_descriptor[p].tuple[8 * b +: 8]];
+        entry.set = hash[SET_BITS-1:0];
+        entry.tag = hash[SET_BITS +: TAG_BITS];
+        for (int w = 0; w < WAYS; w++)
+          set_before[p][w] = model.flow_table[p].word[entry.set][w];
+      end
+      access_history[p][n % 8] = entry;
+    end
+  endfunction
+
+  // Ways of the posted write of the descriptor of cycle d. It drops its new word when the table
+  // descriptor two cycles before the write cycle has the same flow.
+  function automatic logic [WAYS-1:0] ways_written(input int p, input int d, input table_access_t before_write);
+    table_access_t entry;
+    entry = access_history[p][(d + 8) % 8];
+    if (!entry.table_access)
+      return '0;
+    if (before_write.table_access && before_write.set == entry.set && before_write.tag == entry.tag)
+      return entry.invalidated;
+    return entry.invalidated | entry.new_word;
+  endfunction
+
+  // After the step: the ways that the descriptor of cycle n stores or invalidates, then the busy ways of
+  // cycle n + 1. A table descriptor of cycle d reads in d + 1 and writes in d + 4, or in d + 5 after a
+  // table descriptor in d + 3.
+  function automatic void busy_after(input int n);
+    table_access_t entry;
+    table_access_t previous;
+    flow_word_t word;
+    logic [WAYS-1:0] busy;
+    for (int p = 0; p < PORTS; p++) begin
+      if (model.in_reset) begin
+        foreach (access_history[p][i])
+          access_history[p][i] = '{default: 0};
+        for (int w = 0; w < WAYS; w++)
+          busy_run[p][w] = 0;
+        continue;
+      end
+
+      entry = access_history[p][n % 8];
+      if (entry.table_access) begin
+        for (int w = 0; w < WAYS; w++) begin
+          word = model.flow_table[p].word[entry.set][w];
+          entry.new_word[w] = word.valid && word.tag == entry.tag && word.epoch == EPOCH_BITS'(model.epoch);
+          entry.invalidated[w] = set_before[p][w].valid && !word.valid;
+        end
+        access_history[p][n % 8] = entry;
+      end
+
+      previous = access_history[p][(n + 7) % 8];
+      busy = entry.table_access ? '1 : '0;
+      if (!entry.table_access)
+        busy |= ways_written(p, n - 3, previous);
+      if (previous.table_access)
+        busy |= ways_written(p, n - 4, previous);
+
+      for (int w = 0; w < WAYS; w++) begin
+        busy_run[p][w] = busy[w] ? busy_run[p][w] + 1 : 0;
+        if (busy_run[p][w] > busy_longest) begin
+          busy_longest = busy_run[p][w];
+          busy_longest_port = p;
+          busy_longest_way = w;
+          busy_longest_cycle = n + 1;
+        end
+        if (busy_run[p][w] % CLAIM_BUSY == 0 && busy_run[p][w] > 0) begin
+          claims_possible++;
+          if (claims_possible == 1)
+            $display("ERROR cycle %0d: port %0d way %0d busy for %0d cycles in a row, so a claim is possible",
+                     n + 1, p, w, CLAIM_BUSY);
+        end
+      end
+    end
+  endfunction
+
   // DESCRIPTOR DRIVER
 
   typedef struct {
@@ -829,7 +961,12 @@ module afd_tb;
     $display("FIGURE cycles %0d", cycle);
     $display("%s: %0d verdicts checked, %0d drops, %0d checks, largest latency %0d", test_name, verdicts_seen,
              drops_seen, checks, latency_max);
-    if (errors != 0 || verdicts_seen == 0)
+    $display("scrubber claims possible %0d, longest busy stretch %0d cycles (port %0d way %0d, to cycle %0d)",
+             claims_possible, busy_longest, busy_longest_port, busy_longest_way, busy_longest_cycle);
+    if (claims_possible != 0)
+      $display("BENCH FAIL %s: up to %0d scrubber claims, which the model does not have, and %0d errors", test_name,
+               claims_possible, errors);
+    else if (errors != 0 || verdicts_seen == 0)
       $display("BENCH FAIL %s: %0d errors", test_name, errors);
     else
       $display("BENCH PASS");
diff --git a/tb/afd_tb_tests.svh b/tb/afd_tb_tests.svh
index fcba0e6..a424a19 100644
--- a/tb/afd_tb_tests.svh
+++ b/tb/afd_tb_tests.svh
@@ -1454,6 +1454,58 @@
     return at;
   endfunction
 
+  // COLLISION ROUNDS
+
+  typedef enum {SCRUB_READ, SCRUB_WRITE, SCRUB_EITHER} scrub_phase_t;   // either: on a stale set, phase unknown
+
+  logic [TUPLE_BITS-1:0] blocker [PORTS][5];
+  logic [TUPLE_BITS-1:0] opener [PORTS];
+
+  // Way p of port p holds a word that its scrubber will find stale.
+  function automatic bit stale_word(input int p, input int set);
+    flow_word_t entry;
+    entry = model.flow_table[p].word[set % SETS][p];
+    return entry.valid && !model.flow_table[p].live(entry, EPOCH_BITS'(model.epoch));
+  endfunction
+
+  // Four blockers in turn, each writing way p. With the opener as every 16th descriptor, way p is free
+  // once in 32 cycles, far inside the 63 busy cycles after which its scrubber would claim a write.
+  function automatic void blocker_pool(input int p, input bit keep_alive);
+    clear_flows(p);
+    for (int i = 0; i < 15; i++)
+      add_flow(p, blocker[p][i % 4], 6, 1, 64, 1500);
+    add_flow(p, keep_alive ? opener[p] : blocker[p][3], 6, 1, 64, 1500);
+  endfunction
+
+  // One free cycle of way p from an opener (at + 4, the check at + 5), then a pointer read before the
+  // next. In its read phase the scrubber reads a stale word and stays on the set, and otherwise moves on.
+  // In its write phase it writes and moves on.
+  task automatic scrub_turn(input int p, inout int position, inout scrub_phase_t phase);
+    int at;
+    int value;
+    int expected;
+    scrub_phase_t next;
+    expected = (position + 1) % SETS;
+    next = SCRUB_READ;
+    if (phase == SCRUB_READ && stale_word(p, position)) begin
+      expected = position;
+      next = SCRUB_WRITE;
+    end
+    at = stream_put(p, 1, opener[p], 64, 6);
+    wait_until(at + 6);
+    track_pointer(p, p, value);
+    if (position < 0) begin
+      next = stale_word(p, value) ? SCRUB_EITHER : SCRUB_READ;
+    end else if (phase == SCRUB_EITHER && value == position) begin
+      next = SCRUB_WRITE;
+    end else if (value != expected) begin
+      fail($sformatf("port %0d way %0d: pointer at %0d after a free cycle, expected %0d", p, p, value, expected));
+      next = stale_word(p, value) ? SCRUB_EITHER : SCRUB_READ;
+    end
+    position = value;
+    phase = next;
+  endtask
+
   task automatic test_scrub();
     int r;
     int epoch_fill;
@@ -1461,8 +1513,6 @@
     int start_set;
     int set;
     bit blocked [PORTS][SETS];
-    logic [TUPLE_BITS-1:0] blocker [PORTS][5];
-    logic [TUPLE_BITS-1:0] opener [PORTS];
     logic [TUPLE_BITS-1:0] tuple;
     afd_lfsr peek;
     logic [15:0] draw;
@@ -1482,7 +1532,8 @@
     set_shares(5, 16383);
     wait_until(shares_in_use());
 
-    // Way p of port p is filled in every set but the five blocker sets, all in one epoch.
+    // Way p of port p is filled in every set but the five blocker sets, all in one epoch. A one-cycle gap
+    // after every 16 descriptors frees way p, so that its scrubber claims no write of the fill.
     for (int p = 0; p < PORTS; p++) begin
       foreach (blocked[p][s])
         blocked[p][s] = 0;
@@ -1501,11 +1552,16 @@
       @(negedge clk);
     for (int p = 0; p < PORTS; p++) begin
       int at;
+      int placed;
       at = cycle + 10;
+      placed = 0;
       for (int s = 0; s < SETS; s++) begin
         if (!blocked[p][s]) begin
           send_at(p, at, tuple_fast(s, p), 100, 4);
           at += 2;
+          placed++;
+          if (placed % 16 == 0)
+            at++;
         end
       end
     end
@@ -1568,14 +1624,12 @@
       if (probes[p] < 12)
         fail($sformatf("port %0d: %0d quotient probes", p, probes[p]));
 
-    // Just before the fill goes stale, four blockers in turn keep way p busy in every cycle with no read.
+    // Just before the fill goes stale, four blockers in turn keep way p busy but for one free cycle in 32.
     while (model.epoch < epoch_fill + STALE_LAG - 1)
       @(negedge clk);
     wait_until(cycle + 100);
     for (int p = 0; p < PORTS; p++) begin
-      clear_flows(p);
-      for (int i = 0; i < 4; i++)
-        add_flow(p, blocker[p][i], 6, 1, 64, 1500);
+      blocker_pool(p, 1);
       stream_last[p] = 0;
       traffic_mode[p] = 3;
       next_background[p] = cycle + 2;
@@ -1584,59 +1638,51 @@
       @(negedge clk);
     wait_until(cycle + 50);
 
-    // The opener writes another way, which gives way p one free cycle. The scrubber then reads its set
-    // or writes it, so its pointer alternately stays and moves on. Once it has read a stale word, a
-    // new flow takes that way and the next free cycle must not erase it. That cycle comes from a second
-    // opener or, in odd rounds, from a gap that moves the stream by one cycle. A flow in stage 2 at the
-    // free cycle of a third opener makes the scrubber skip that set.
+    // One port at a time, the bench makes every free cycle of way p itself and reads the pointer after
+    // each, which gives the scrubber's set and phase. Once it is about to read a stale set whose next set
+    // is stale too, an opener lets it read the set and a new flow takes that way. The next free cycle
+    // must not erase it, and comes from a second opener or, in odd rounds, from a gap that moves the
+    // stream by one cycle. A flow in the next set sits in stage 2 at the free cycle of a third opener,
+    // so the scrubber must skip that set. Way p is busy longest across a pointer read, which still
+    // leaves it well short of a claim.
     restart_pointers();
-    for (int p = 0; p < PORTS; p++)
+    for (int p = 0; p < PORTS; p++) begin
+      int position;
+      scrub_phase_t phase;
       collisions[p] = 0;
-    for (int round = 0; round < 6; round++) begin
-      for (int p = 0; p < PORTS; p++) begin
-        int w;
+      blocker_pool(p, 0);
+      position = -1;
+      phase = SCRUB_EITHER;
+      for (int round = 0; round < 6; round++) begin
         int at;
-        int moves;
         logic [TUPLE_BITS-1:0] fresh;
         logic [TUPLE_BITS-1:0] held;
-        w = p;
-        track_pointer(p, w, start_set);
-        moves = 0;
-        forever begin
-          at = stream_put(p, 1, opener[p], 64, 6);
-          wait_until(at + 12);
-          track_pointer(p, w, value);
-          if (value == start_set && !blocked[p][(value + 1) % SETS])
-            break;
-          if (value == start_set)
-            continue;
-          moves++;
-          start_set = value;
-          if (moves == 4) begin
-            fail($sformatf("port %0d way %0d: pointer moved on at every free cycle", p, w));
-            break;
-          end
-        end
-        if (moves == 4)
-          continue;
-
-        fresh = tuple_fast(start_set, w);
-        held = tuple_fast((start_set + 1) % SETS, w);
-        void'(stream_put(p, 1 + round % 3, fresh, 100, 4));
+        while (phase != SCRUB_READ || !stale_word(p, position) || !stale_word(p, position + 1))
+          scrub_turn(p, position, phase);
+        start_set = position;
+        note($sformatf("port %0d round %0d: stale sets %0d and %0d", p, round, start_set, (start_set + 1) % SETS));
+        fresh = tuple_fast(start_set, p);
+        held = tuple_fast((start_set + 1) % SETS, p);
+        void'(stream_put(p, 1, opener[p], 64, 6));
+        void'(stream_put(p, 2 + round % 3, fresh, 100, 4));
         if (round % 2 == 0)
           void'(stream_put(p, 1 + round % 4, opener[p], 64, 6));
         else
           void'(stream_put(p, 1 + round % 4, blocker[p][4], 64, 6, 1));
-        void'(stream_put(p, 1, opener[p], 64, 6));
+        at = stream_put(p, 1, opener[p], 64, 6);
         void'(stream_put(p, 1, held, 100, 4));
-        at = stream_put(p, 6, fresh, 300, 4);
+        void'(stream_put(p, 6, fresh, 300, 4));
         void'(stream_put(p, 1, held, 300, 4));
-        wait_until(at + 12);
-        track_pointer(p, w, value);
-        if (value != (start_set + 2) % SETS)
-          fail($sformatf("port %0d way %0d: pointer at %0d, expected %0d", p, w, value, (start_set + 2) % SETS));
+        wait_until(at + 6);
+        track_pointer(p, p, value);
+        position = (start_set + 2) % SETS;
+        phase = SCRUB_READ;
+        if (value != position)
+          fail($sformatf("port %0d way %0d: pointer at %0d, expected %0d", p, p, value, position));
         collisions[p]++;
       end
+      blocker_pool(p, 1);
+      void'(stream_put(p, 1, opener[p], 64, 6));
     end
     quiesce();
     for (int p = 0; p < PORTS; p++)
