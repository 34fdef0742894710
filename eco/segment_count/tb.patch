--- a/tb/track_finder_tb.sv
+++ b/tb/track_finder_tb.sv
@@ -14,7 +14,9 @@
 //
 // limits: empty events, 256 segment words, 257, 300 and 520 words (the count saturates), a ninth
 // segment in each bank class, an overflowing candidate list and quality-0 segments, each followed by
-// ordinary events. The status registers are read back over the ring at the end.
+// ordinary events. Then events of 1, 255, 256 and 290 segment words with quality-0 words among them,
+// and an empty event between ordinary ones, for the trailer's count of stored segment words. The
+// status registers are read back over the ring at the end.
 //
 // edges: link candidates exactly at the window and one unit beyond it, ties in distance, duplicate
 // peaks across every quadrant edge with equal and unequal counts, lone peaks on edge bins, wrap from
@@ -47,7 +49,9 @@
 // Every event after a reset must match the set committed last.
 //
 // test_exit: test_mode and scan_en high with random scan_in for 300 cycles with both clocks at 25 MHz,
-// then both resets together. Events must then match the reset values.
+// then both resets together. Events must then match the reset values. Then, with test_mode high again,
+// eight ring resets that hold no ring_clk edge, each followed at once by a read of the event count,
+// which must still read 0 because the status copy cannot reload before the frame's third edge.
 //
 // Every run ends by checking that no word is left in flight and that every sent event came out.
 
@@ -210,7 +214,7 @@
     string base;
     int words;
     int index;
-    base = {"tests/cases/", test_name};
+    base = {"build/segment_count/src/tests/cases/", test_name};
     void'($value$plusargs("vectors=%s", base));
     $readmemh({base, "_meta.hex"}, meta_mem);
     $readmemh({base, "_seg.hex"}, seg_mem);
@@ -1183,6 +1187,22 @@
     ring_expect(8'h18, 8'h02);
     send(event_count);
     finish_checks();
+
+    // Short ring resets through the test_mode bypass
+    // The status toggle loop keeps running, so the pulses fall at different points of it.
+    repeat (50) @(negedge ring_clk);
+    test_mode = 1'b1;
+    for (int pulse = 0; pulse < 8; pulse++) begin
+      repeat (pulse) @(posedge ring_clk);
+      @(posedge ring_clk);
+      #(ring_half / 4);
+      ring_rst_n = 1'b0;
+      #(ring_half / 4);
+      ring_rst_n = 1'b1;
+      ring_expect(8'h50, 8'h00);
+    end
+    repeat (3) @(negedge ring_clk);
+    test_mode = 1'b0;
   endtask
 
   // Watchdog, about twice the longest run
