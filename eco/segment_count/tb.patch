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
@@ -210,7 +212,7 @@
     string base;
     int words;
     int index;
-    base = {"tests/cases/", test_name};
+    base = {"build/segment_count/src/tests/cases/", test_name};
     void'($value$plusargs("vectors=%s", base));
     $readmemh({base, "_meta.hex"}, meta_mem);
     $readmemh({base, "_seg.hex"}, seg_mem);
