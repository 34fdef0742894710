--- a/tb/track_finder_tb.sv
+++ b/tb/track_finder_tb.sv
@@ -24,7 +24,10 @@
 // than slots, and eight tracks in one quadrant. The edge rule compares across the edge in scan order,
 // so the ridge gives exactly one track, as one wrapped histogram would. Then edge candidates that lose
 // only to row c+1 across the edge, a maximum on bin 127 with a count of 4 on bin 0 of the next row,
-// and fill reads of bank 2 that forward the write-back of three cycles before.
+// and fill reads of bank 2 that forward the write-back of three cycles before. Then a count-4
+// candidate on row 0 of an edge bin beside a count-4 entry on row 31 across the edge, two count-3
+// bins of quadrant 2 in rows c-1 and c where the upper one is bit 23 of its word, and a track through
+// the sixth upper-class queue entry of quadrant 2's bank 0.
 //
 // commit: commits one set while idle, then writes and commits another in mid-traffic, with random gaps
 // on seg_valid and trk_ready. Every event must
@@ -52,8 +55,22 @@
 // then both resets together. Events must then match the reset values. Then, with test_mode high again,
 // eight ring resets that hold no ring_clk edge, each followed at once by a read of the event count,
 // which must still read 0 because the status copy cannot reload before the frame's third edge.
+// Still in test mode, a core reset and two events, then a core reset pulse that holds no core_clk
+// edge while axial segments come in, and an event with exactly eight segments in one bank class.
+//
+// loads: two events after each of these loads, with a random trk_ready: power-up, a commit while idle,
+// two commits with no event between them (the second changes the threshold), a commit while a full
+// event comes in, which the load must wait for, a ring reset with an empty event after it, and a core
+// reset. Only the first trailer after each load carries the configuration flag. The pair of commits
+// widens the superlayer 4 window to 100, and slot 2 of the second event after them links superlayer 4
+// at a distance of 64 or more.
 //
 // Every run ends by checking that no word is left in flight and that every sent event came out.
+//
+// The flag in trailer bit 9 is expected where the vectors set it and where the bench's own record
+// of its resets and commits puts it. A commit or a ring reset reaches the core only after the clock
+// crossing, so an event that starts within that window may still come before the load. That event
+// may carry the flag or leave it to the next event that starts, and one of them must carry it.
 
 `timescale 1ns / 1ps
 
@@ -214,7 +231,7 @@
     string base;
     int words;
     int index;
-    base = {"build/segment_count/src/tests/cases/", test_name};
+    base = {"build/config_flag/src/tests/cases/", test_name};
     void'($value$plusargs("vectors=%s", base));
     $readmemh({base, "_meta.hex"}, meta_mem);
     $readmemh({base, "_seg.hex"}, seg_mem);
@@ -263,6 +280,77 @@
     end
   endtask
 
+  // Configuration loads
+  localparam int FLAG_CLEAR = 0;
+  localparam int FLAG_SET = 1;
+  localparam int FLAG_EITHER = 2;
+  localparam int FLAG_OWED = 3;
+
+  longint unsigned request_deadline [$];
+  int request_after [$];
+  bit reset_load = 1'b0;
+  int started_events = 0;
+  int start_order [EVENTS];
+  int flag_rule [EVENTS];
+  int owed_from [EVENTS];
+  bit flag_seen [EVENTS];
+  int flagged_trailers = 0;
+  int rule_count [4] = '{0, 0, 0, 0};
+
+  function automatic int ring_in_core(input int ring_cycles);
+    return int'($ceil(real'(ring_cycles) * 2.0 * ring_half / core_period));
+  endfunction
+
+  // A commit or ring reset that can change the commit toggle until ring_cycles from now. Four ring
+  // cycles are added because the ring holds a commit while a load is under way, and ten core cycles
+  // cover the synchroniser and the registers in front of seg_ready.
+  function automatic void note_load(input int ring_cycles);
+    request_deadline.push_back(cycle + longint'(ring_in_core(ring_cycles + 4) + 10));
+    request_after.push_back(-1);
+  endfunction
+
+  // The input stays closed after a core reset until the load that follows it, which takes in every
+  // request made before it, so the next event is flagged whatever came before.
+  function automatic void note_core_reset();
+    request_deadline.delete();
+    request_after.delete();
+    reset_load = 1'b1;
+  endfunction
+
+  function automatic void judge_flag(input int e, input longint unsigned now);
+    int rule;
+    int from;
+    // A request whose window has closed is settled here. The flag is due on this event if no event
+    // started within the window, and owed to it unless one of those carried the flag.
+    rule = reset_load ? FLAG_SET : FLAG_CLEAR;
+    from = -1;
+    reset_load = 1'b0;
+    start_order[e] = started_events;
+    for (int i = request_deadline.size() - 1; i >= 0; i--) begin
+      if (request_deadline[i] < now) begin
+        if (request_after[i] < 0) begin
+          rule = FLAG_SET;
+        end else if (rule != FLAG_SET) begin
+          rule = FLAG_OWED;
+          from = request_after[i] > from ? request_after[i] : from;
+        end
+        request_deadline.delete(i);
+        request_after.delete(i);
+      end else begin
+        if (rule == FLAG_CLEAR) begin
+          rule = FLAG_EITHER;
+        end
+        if (request_after[i] < 0) begin
+          request_after[i] = started_events;
+        end
+      end
+    end
+    flag_rule[e] = rule;
+    owed_from[e] = from;
+    flag_seen[started_events] = 1'b0;
+    started_events++;
+  endfunction
+
   // Segment stream driver
   localparam int GAP_NONE = 0;
   localparam int GAP_PACED = 1;
@@ -311,6 +399,7 @@
       if (offering && seg_ready === 1'b1) begin
         if (word_index == seg_start[send_next]) begin
           first_cycle[send_next] = cycle + 1;
+          judge_flag(send_next, cycle + 1);
           expect_queue.push_back(send_next);
           in_event = 1'b1;
         end
@@ -370,34 +459,75 @@
     end
   endtask
 
+  // The flag that a trailer of event e must carry, given the one it has
+  function automatic logic expected_flag(input int e, input logic seen, input logic from_vectors);
+    int order;
+    bit owed;
+    order = start_order[e];
+    if (from_vectors) begin
+      return 1'b1;
+    end
+    case (flag_rule[e])
+      FLAG_SET: return 1'b1;
+      FLAG_EITHER: return seen;
+      FLAG_OWED: begin
+        owed = 1'b1;
+        for (int k = owed_from[e]; k < order; k++) begin
+          if (flag_seen[k]) begin
+            owed = 1'b0;
+          end
+        end
+        return owed ? 1'b1 : seen;
+      end
+      default: return 1'b0;
+    endcase
+  endfunction
+
   task automatic check_word(input logic [63:0] word);
     int e;
     logic [63:0] expected [2];
+    bit flag_only;
+    bit vector_flag;
     if (expect_queue.size() == 0) begin
       fail($sformatf("unexpected output word %016x", word));
       return;
     end
     e = expect_queue[0];
+    flag_only = 1'b0;
+    vector_flag = 1'b0;
     for (int c = 0; c < 2; c++) begin
       expected[c] = '0;
       if (position < exp_length[c][e]) begin
         expected[c] = expected_word(c, exp_start[c][e] + position);
         if (expected[c][63]) begin
+          vector_flag = vector_flag || expected[c][9];
           expected[c][62:47] = 16'(event_number);
+          expected[c][9] = expected_flag(e, word[9], expected[c][9]);
         end
       end
       if (position >= exp_length[c][e] || expected[c] !== word) begin
         live_mask[c] = 1'b0;
+        flag_only = flag_only || (position < exp_length[c][e] && (expected[c] ^ word) === 64'h200);
       end
     end
     words_seen++;
-    if (live_mask == 2'b00) begin
+    if (vector_flag && flag_rule[e] == FLAG_CLEAR) begin
+      fail($sformatf("the vectors flag event %0d, but the bench made no load before it", e));
+    end
+    if (live_mask == 2'b00 && flag_only) begin
+      fail($sformatf("event %0d trailer %016x: configuration flag %0d, expected %0d", e, word, word[9],
+                     !word[9]));
+      live_mask = 2'b11;
+    end else if (live_mask == 2'b00) begin
       fail($sformatf("event %0d word %0d: seen %016x, expected %016x (first set) or %016x (second set)",
                      e, position, word, expected[0], expected[1]));
       live_mask = 2'b11;
     end
     position++;
     if (word[63]) begin
+      flag_seen[start_order[e]] = word[9];
+      flagged_trailers += int'(word[9]);
+      rule_count[vector_flag ? FLAG_SET : flag_rule[e]]++;
       event_mask[e] = int'(live_mask);
       advance_pattern(e, int'(live_mask));
       void'(expect_queue.pop_front());
@@ -466,6 +596,7 @@
     #(core_half / 2);
     core_rst_n = 1'b0;
     forget_in_flight();
+    note_core_reset();
     repeat (cycles) @(posedge core_clk);
     #(core_half / 2);
     core_rst_n = 1'b1;
@@ -476,6 +607,7 @@
 
   task automatic ring_reset(input int cycles);
     ring_watch = 1'b0;
+    note_load(cycles + 5);
     @(posedge ring_clk);
     #(ring_half / 2);
     ring_rst_n = 1'b0;
@@ -502,6 +634,7 @@
     core_rst_n = 1'b0;
     ring_rst_n = 1'b0;
     forget_in_flight();
+    note_core_reset();
     cut_input();
     fork
       begin
@@ -586,6 +719,7 @@
   endtask
 
   task automatic ring_commit();
+    note_load(6);
     ring_write(8'h40, 8'h01);
   endtask
 
@@ -772,6 +906,7 @@
     live = 1'b1;
     core_rst_n = 1'b0;
     ring_rst_n = 1'b0;
+    note_core_reset();
     repeat (6) @(posedge ring_clk);
     #(core_half / 2);
     core_rst_n = 1'b1;
@@ -806,6 +941,9 @@
     end
     $display("%s: %0d events sent, %0d completed, %0d words checked, %0d cycles", test_name, sent_events,
              done_events, words_seen, cycle);
+    $display("%s: %0d trailers flagged; the flag was due on %0d, barred on %0d, free on %0d and owed on %0d",
+             test_name, flagged_trailers, rule_count[FLAG_SET], rule_count[FLAG_CLEAR], rule_count[FLAG_EITHER],
+             rule_count[FLAG_OWED]);
   endtask
 
   // Runs
@@ -980,9 +1118,12 @@
     ring_busy = 1'b0;
   endtask
 
-  // Offset -1 lands the reset before the data byte is sampled, so that the commit itself is lost
+  // Offset -1 lands the reset before the data byte is sampled, so that the commit itself is lost.
+  // The commit and the reset are therefore noted as one request, which ends with the toggle flip
+  // after the reset.
   task automatic commit_with_ring_reset(input int offset);
     ring_watch = 1'b0;
+    note_load(offset + 12);
     fork
       commit_raw();
       begin
@@ -1003,6 +1144,7 @@
   // The length of a load, seen as seg_ready low after a commit while idle
   task automatic measure_load(output int core_cycles, output int ring_cycles);
     longint unsigned limit;
+    note_load(5);
     commit_raw();
     limit = cycle + 5000;
     while (seg_ready === 1'b1 && cycle < limit) @(negedge core_clk);
@@ -1146,6 +1288,7 @@
     // commit, then a core reset at every offset across the handshake
     for (int offset = 0; offset < offsets; offset++) begin
       apply_set(offset == 0 ? 1 : (offset % 2 == 1 ? 2 : 3));
+      note_load(5);
       commit_raw();
       repeat (offset) @(posedge core_clk);
       core_reset(4);
@@ -1185,7 +1328,7 @@
     wait_ready(20000);
     ring_expect(8'h00, 8'h03);
     ring_expect(8'h18, 8'h02);
-    send(event_count);
+    send(int'(meta_mem[6]));
     finish_checks();
 
     // Short ring resets through the test_mode bypass
@@ -1201,10 +1344,100 @@
       ring_rst_n = 1'b1;
       ring_expect(8'h50, 8'h00);
     end
-    repeat (3) @(negedge ring_clk);
+
+    // Core traffic through the test_mode bypass, after a core reset
+    repeat (60) @(negedge ring_clk);
+    core_reset(4);
+    wait_ready(20000);
+    send(int'(meta_mem[6]) + 2);
+    wait_drain(20000);
+
+    // A core reset pulse between two edges while axial segments stream, then an event that fills
+    // one bank class of quadrant 0 to exactly eight
+    send(event_count);
+    wait_event_started(int'(meta_mem[6]) + 2);
+    wait_cycles(20);
+    core_reset_pulse();
+    wait_ready(20000);
+    finish_checks();
     test_mode = 1'b0;
   endtask
 
+  // With test_mode high the pulse reaches every register without a clock edge in between, so no
+  // register without a reset can be cleared by its own next state. The cut event is dropped here,
+  // because the driver never sees the reset low.
+  task automatic core_reset_pulse();
+    @(posedge core_clk);
+    #(core_half / 4);
+    core_rst_n = 1'b0;
+    forget_in_flight();
+    note_core_reset();
+    if (in_event) begin
+      send_next++;
+      word_index = seg_start[send_next];
+      in_event = 1'b0;
+    end
+    offering = 1'b0;
+    #(core_half / 2);
+    core_rst_n = 1'b1;
+  endtask
+
+  task automatic wait_event_started(input int e);
+    while (send_next < e || (send_next == e && !in_event)) begin
+      @(negedge core_clk);
+    end
+  endtask
+
+  task automatic run_loads();
+    int full;
+    full = int'(meta_mem[6]);
+    start_block();
+    ready_mode = READY_RANDOM;
+    ready_percent = 50;
+    send(2);
+    wait_drain(20000);
+
+    // commit while idle
+    apply_set(1);
+    ring_commit();
+    settle_load();
+    send(4);
+    wait_drain(20000);
+
+    // two commits with no event between them, and a third straight after the second, which the ring
+    // holds while the second load is under way
+    apply_set(2);
+    ring_commit();
+    apply_set(3);
+    ring_commit();
+    ring_commit();
+    settle_load();
+    send(full);
+    wait_drain(20000);
+
+    // commit while a full event comes in; the event after it is the first on the new set
+    apply_set(4);
+    send(full + 2);
+    wait_event_started(full);
+    ring_commit();
+    if (!in_event || send_next != full) begin
+      fail("the commit came after the full event had moved");
+    end
+    wait_drain(20000);
+
+    // ring reset, then an empty event
+    ring_reset_and_read();
+    settle_load();
+    send(full + 4);
+    wait_drain(20000);
+
+    // core reset; event numbers restart
+    core_reset(4);
+    wait_clear_after_reset();
+    send(event_count);
+    finish_checks();
+  endtask
+
   // Watchdog, about twice the longest run
   initial begin
     #(1_000_000);
@@ -1238,6 +1471,7 @@
       "commit": run_commit();
       "core_reset": run_core_reset();
       "ring_reset": run_ring_reset();
+      "loads": run_loads();
       "both_resets": run_both_resets();
       "test_exit": run_test_exit();
       default: fail($sformatf("no run named %s", test_name));
