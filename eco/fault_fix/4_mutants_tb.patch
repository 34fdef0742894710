--- a/tb/track_finder_tb.sv
+++ b/tb/track_finder_tb.sv
@@ -27,7 +27,8 @@
 // and fill reads of bank 2 that forward the write-back of three cycles before. Then a count-4
 // candidate on row 0 of an edge bin beside a count-4 entry on row 31 across the edge, two count-3
 // bins of quadrant 2 in rows c-1 and c where the upper one is bit 23 of its word, and a track through
-// the sixth upper-class queue entry of quadrant 2's bank 0.
+// the sixth upper-class queue entry of quadrant 2's bank 0. Last, once the block is idle, an event in
+// quadrant 0 alone, whose trailer must leave at release 2.2's latency.
 //
 // commit: commits one set while idle, then writes and commits another in mid-traffic, with random gaps
 // on seg_valid and trk_ready. Every event must
@@ -99,6 +100,11 @@
   localparam int META_WORDS = 1024;
   localparam int MAX_FAILS = 5;
 
+  // Cycles from the first word of the edges run's last event to its trailer in release 2.2. The
+  // interfaces leave latency free, but a partition scan that starts a cycle early or late changes no
+  // word, and only the latency shows it.
+  localparam longint unsigned LONE_LATENCY = 408;
+
   // Clocks
   real core_period = 7.299;
   real core_half = 3.6495;
@@ -380,6 +386,7 @@
   int valid_percent = 100;
   bit paced_rest = 1'b0;
   longint unsigned first_cycle [EVENTS];
+  longint unsigned trailer_cycle [EVENTS];
   int sent_events = 0;
   int expect_queue [$];
 
@@ -540,6 +547,7 @@
     end
     position++;
     if (word[63]) begin
+      trailer_cycle[e] = cycle;
       flag_seen[start_order[e]] = word[9];
       flagged_trailers += int'(word[9]);
       rule_count[vector_flag ? FLAG_SET : flag_rule[e]]++;
@@ -1079,9 +1087,21 @@
   endtask
 
   task automatic run_edges();
+    int lone;
+    longint unsigned latency;
     start_block();
+    lone = int'(meta_mem[6]);
+    send(lone);
+    wait_drain(60000);
+    wait_cycles(200);
     send(event_count);
     finish_checks();
+    latency = trailer_cycle[lone] - first_cycle[lone];
+    $display("edges: the lone event's trailer left %0d cycles after its first word", latency);
+    if (latency != LONE_LATENCY) begin
+      fail($sformatf("the lone event's trailer left %0d cycles after its first word, expected %0d", latency,
+                     LONE_LATENCY));
+    end
   endtask
 
   task automatic run_commit();
