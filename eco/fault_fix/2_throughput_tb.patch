--- a/tb/track_finder_tb.sv
+++ b/tb/track_finder_tb.sv
@@ -71,6 +71,13 @@
 // widens the superlayer 4 window to 100, and slot 2 of the second event after them links superlayer 4
 // at a distance of 64 or more.
 //
+// paced_peaks: commits one slope on the four axial superlayers, then sends 256-word events at one word
+// every other cycle. Each event has eight axial azimuths in one quadrant and eight in each neighbour near
+// the shared edges, all four axial superlayers on each, so that the busiest quadrant sends 180 to 190 peak
+// and edge words. It prints each event's load and cycles, and fails above 512 cycles an event over events
+// 4 to 16. For a load sweep, +full_rate sends the same events without gaps and +cycle_limit=N sets the
+// limit (0 for none).
+//
 // Every run ends by checking that no word is left in flight and that every sent event came out.
 //
 // The flag in trailer bit 9 is expected where the vectors set it and where the bench's own record
@@ -988,6 +995,53 @@
     end
   endtask
 
+  task automatic run_paced_peaks();
+    longint unsigned span;
+    int per_event;
+    int loads;
+    int least;
+    int most;
+    int limit;
+    bit full_rate;
+    string pacing;
+    limit = 512;
+    full_rate = $test$plusargs("full_rate");
+    pacing = "with paced input";
+    if (full_rate) begin
+      pacing = "at full rate";
+    end
+    if ($value$plusargs("cycle_limit=%d", limit) || full_rate) begin
+      $display("paced_peaks: events sent %s, limit %0d cycles an event (0 for none)", pacing, limit);
+    end
+    start_block();
+    apply_set(1);
+    ring_commit();
+    settle_load();
+    gap_mode = full_rate ? GAP_NONE : GAP_PACED;
+    send(event_count);
+    finish_checks();
+
+    // Each event's peak words follow the ring entries in the meta file
+    loads = 16 + int'(meta_mem[5]);
+    least = 1000;
+    most = 0;
+    for (int e = 0; e + 1 < event_count; e++) begin
+      $display("paced_peaks: event %0d, %0d peak words in the busiest quadrant, %0d cycles to the next", e,
+               meta_mem[loads + e], first_cycle[e + 1] - first_cycle[e]);
+      if (e >= 4) begin
+        least = int'(meta_mem[loads + e]) < least ? int'(meta_mem[loads + e]) : least;
+        most = int'(meta_mem[loads + e]) > most ? int'(meta_mem[loads + e]) : most;
+      end
+    end
+    span = first_cycle[event_count - 1] - first_cycle[4];
+    per_event = int'((span + 64'(event_count - 6)) / 64'(event_count - 5));
+    $display("paced_peaks: %0d cycles an event", per_event);
+    if (limit > 0 && per_event > limit) begin
+      fail($sformatf("%0d cycles an event %s and %0d to %0d peak words, more than %0d", per_event, pacing,
+                     least, most, limit));
+    end
+  endtask
+
   task automatic run_backpressure();
     start_block();
     gap_mode = GAP_RANDOM;
@@ -1555,6 +1609,7 @@
     case (test_name)
       "workload": run_workload();
       "paced": run_paced();
+      "paced_peaks": run_paced_peaks();
       "backpressure": run_backpressure();
       "stall": run_stall();
       "limits": run_limits();
