--- a/tb/track_finder_tb.sv
+++ b/tb/track_finder_tb.sv
@@ -51,6 +51,13 @@
 // then a commit followed by a 4-cycle core reset at every core-cycle offset across the handshake.
 // Every event after a reset must match the set committed last.
 //
+// ring_reset_traffic: full-rate events with trk_ready high, cut by a ring reset of 591 ring cycles, in
+// three phases: after power-up with no commit, after two commits and after one. While the ring is in
+// reset, at least its length in core cycles over 512, less two, events must start. Exactly one trailer
+// after the reset carries the configuration flag, and its event starts after the release. The events
+// before it match the set committed before the reset and the events from it on the reset values.
+// The loads run ends with the same phases and checks.
+//
 // test_exit: test_mode and scan_en high with random scan_in for 300 cycles with both clocks at 25 MHz,
 // then both resets together. Events must then match the reset values. Then, with test_mode high again,
 // eight ring resets that hold no ring_clk edge, each followed at once by a read of the event count,
@@ -61,7 +68,8 @@
 // loads: two events after each of these loads, with a random trk_ready: power-up, a commit while idle,
 // two commits with no event between them (the second changes the threshold), a commit while a full
 // event comes in, which the load must wait for, a ring reset with an empty event after it, and a core
-// reset. Only the first trailer after each load carries the configuration flag. The pair of commits
+// reset. Only the first trailer after each load carries the configuration flag. After the core reset
+// it goes on with the three phases of ring_reset_traffic, with trk_ready high. The pair of commits
 // widens the superlayer 4 window to 100, and slot 2 of the second event after them links superlayer 4
 // at a distance of 64 or more.
 //
@@ -1299,6 +1307,100 @@
     finish_checks();
   endtask
 
+  localparam int TRAFFIC_RESET_RING_CYCLES = 591;
+
+  longint unsigned ring_reset_fall = 0;
+  longint unsigned ring_reset_rise = 0;
+
+  always @(negedge ring_rst_n) ring_reset_fall = cycle;
+  always @(posedge ring_rst_n) ring_reset_rise = cycle;
+
+  // Meta words 7 to 10 give the events of a phase, its first event, its first set and the events
+  // offered up to the release, so that the phases can follow the events and sets of another run.
+  task automatic traffic_phase(input int phase, input int commits);
+    int first;
+    int last;
+    int accepted;
+    int least;
+    int loads;
+    int loaded_at;
+    longint unsigned length;
+    first = int'(meta_mem[8]) + phase * int'(meta_mem[7]);
+    last = first + int'(meta_mem[7]);
+    for (int k = 0; k < commits; k++) begin
+      apply_set(int'(meta_mem[9]) + k);
+      ring_commit();
+      settle_load();
+    end
+
+    // A phase offers its first events up to the release and the rest after it
+    start_pattern(0, 1, -1);
+    jump_to(first);
+    send(first + int'(meta_mem[10]));
+    wait_event_sent(first + 3);
+    ring_reset(TRAFFIC_RESET_RING_CYCLES);
+    send(last);
+    repeat (3) @(negedge ring_clk);
+    ring_watch = 1'b1;
+    wait_drain(60000);
+
+    // With no commit both sets are the reset values, and only the flag shows the load
+    if (commits > 0) begin
+      expect_final(1, $sformatf("ring reset in traffic after %0d commits", commits));
+    end
+
+    // Events started inside the reset, and the loads that the flags show after it
+    length = ring_reset_rise - ring_reset_fall;
+    least = int'(length / 512) - 2;
+    accepted = 0;
+    loads = 0;
+    loaded_at = -1;
+    for (int e = first; e < last; e++) begin
+      if (first_cycle[e] > ring_reset_fall && first_cycle[e] <= ring_reset_rise) begin
+        accepted++;
+      end
+      if (first_cycle[e] > ring_reset_fall && flag_seen[start_order[e]]) begin
+        loads++;
+        loaded_at = loaded_at < 0 ? e : loaded_at;
+      end
+    end
+    $display("%s: after %0d commits, %0d events started in a ring reset of %0d core cycles, %0d flagged after it, sets %s",
+             test_name, commits, accepted, length, loads, set_sequence(first, last));
+    if (accepted < least) begin
+      fail($sformatf("%0d events started in a ring reset of %0d core cycles after %0d commits, at least %0d expected",
+                     accepted, length, commits, least));
+    end
+    if (loads != 1) begin
+      fail($sformatf("%0d flagged trailers after a ring reset that followed %0d commits, expected one load", loads,
+                     commits));
+    end else if (first_cycle[loaded_at] <= ring_reset_rise) begin
+      fail($sformatf("event %0d carries the load of a ring reset that had not ended", loaded_at));
+    end else begin
+      for (int e = first; e < last; e++) begin
+        if (e < loaded_at && (event_mask[e] & 1) == 0) begin
+          fail($sformatf("event %0d, before the load, does not match the set committed before the ring reset", e));
+        end else if (e >= loaded_at && (event_mask[e] & 2) == 0) begin
+          fail($sformatf("event %0d, after the load, does not match the reset values", e));
+        end
+      end
+    end
+  endtask
+
+  // The phases send at full rate with trk_ready high, whatever the run before them set
+  task automatic traffic_phases();
+    gap_mode = GAP_NONE;
+    ready_mode = READY_ALWAYS;
+    traffic_phase(0, 0);
+    traffic_phase(1, 2);
+    traffic_phase(2, 1);
+    finish_checks();
+  endtask
+
+  task automatic run_ring_reset_traffic();
+    start_block();
+    traffic_phases();
+  endtask
+
   task automatic run_test_exit();
     core_half = 20.0;
     test_mode = 1'b1;
@@ -1434,8 +1536,10 @@
     // core reset; event numbers restart
     core_reset(4);
     wait_clear_after_reset();
-    send(event_count);
+    send(int'(meta_mem[8]));
     finish_checks();
+
+    traffic_phases();
   endtask
 
   // Watchdog, about twice the longest run
@@ -1473,6 +1577,7 @@
       "ring_reset": run_ring_reset();
       "loads": run_loads();
       "both_resets": run_both_resets();
+      "ring_reset_traffic": run_ring_reset_traffic();
       "test_exit": run_test_exit();
       default: fail($sformatf("no run named %s", test_name));
     endcase
