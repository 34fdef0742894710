--- a/tb/track_finder_tb.sv
+++ b/tb/track_finder_tb.sv
@@ -81,6 +81,10 @@
 // 4 to 16. For a load sweep, +full_rate sends the same events without gaps and +cycle_limit=N sets the
 // limit (0 for none).
 //
+// peak_load: the same kind of events with 240 to 250 peak and edge words in the busiest quadrant, 16
+// sent paced and, once those are out, 16 more at full rate. It fails when either part takes more than
+// 512 cycles an event over its events 4 to 15.
+//
 // Every run ends by checking that no word is left in flight and that every sent event came out.
 //
 // The flag in trailer bit 9 is expected where the vectors set it and where the bench's own record
@@ -100,10 +104,10 @@
   localparam int META_WORDS = 1024;
   localparam int MAX_FAILS = 5;
 
-  // Cycles from the first word of the edges run's last event to its trailer in release 2.2. The
-  // interfaces leave latency free, but a partition scan that starts a cycle early or late changes no
-  // word, and only the latency shows it.
-  localparam longint unsigned LONE_LATENCY = 408;
+  // Cycles from the first word of the edges run's last event to its trailer in release 2.3, where
+  // each peak word crosses in one beat (408 in 2.2). The interfaces leave latency free, but a partition
+  // scan that starts a cycle early or late changes no word, and only the latency shows it.
+  localparam longint unsigned LONE_LATENCY = 406;
 
   // Clocks
   real core_period = 7.299;
@@ -252,7 +256,7 @@
     string base;
     int words;
     int index;
-    base = {"build/fault_fix/src/tests/cases/", test_name};
+    base = {"build/peak_link/src/tests/cases/", test_name};
     void'($value$plusargs("vectors=%s", base));
     $readmemh({base, "_meta.hex"}, meta_mem);
     $readmemh({base, "_seg.hex"}, seg_mem);
@@ -1052,6 +1056,48 @@
     end
   endtask
 
+  // Cycles an event over events first + 4 to last - 1
+  task automatic check_peak_rate(input string pacing, input int loads, input int first, input int last);
+    longint unsigned span;
+    int per_event;
+    int least;
+    int most;
+    least = 1000;
+    most = 0;
+    for (int e = first + 4; e < last; e++) begin
+      least = int'(meta_mem[loads + e]) < least ? int'(meta_mem[loads + e]) : least;
+      most = int'(meta_mem[loads + e]) > most ? int'(meta_mem[loads + e]) : most;
+    end
+    span = first_cycle[last - 1] - first_cycle[first + 4];
+    per_event = int'((span + 64'(last - first - 6)) / 64'(last - first - 5));
+    $display("peak_load: %0d cycles an event %s, %0d to %0d peak words", per_event, pacing, least, most);
+    if (per_event > 512) begin
+      fail($sformatf("%0d cycles an event %s and %0d to %0d peak words, more than 512", per_event, pacing,
+                     least, most));
+    end
+  endtask
+
+  task automatic run_peak_load();
+    int loads;
+    int paced_events;
+    paced_events = event_count / 2;
+    start_block();
+    apply_set(1);
+    ring_commit();
+    settle_load();
+    gap_mode = GAP_PACED;
+    send(paced_events);
+    wait_drain(60000);
+    gap_mode = GAP_NONE;
+    send(event_count);
+    finish_checks();
+
+    // Each event's peak words follow the ring entries in the meta file
+    loads = 16 + int'(meta_mem[5]);
+    check_peak_rate("with paced input", loads, 0, paced_events);
+    check_peak_rate("at full rate", loads, paced_events, event_count);
+  endtask
+
   task automatic run_backpressure();
     start_block();
     gap_mode = GAP_RANDOM;
@@ -1643,6 +1689,7 @@
       "workload": run_workload();
       "paced": run_paced();
       "paced_peaks": run_paced_peaks();
+      "peak_load": run_peak_load();
       "backpressure": run_backpressure();
       "stall": run_stall();
       "limits": run_limits();
