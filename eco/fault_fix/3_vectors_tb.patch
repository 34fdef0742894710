--- a/tb/track_finder_tb.sv
+++ b/tb/track_finder_tb.sv
@@ -244,7 +244,7 @@
     string base;
     int words;
     int index;
-    base = {"build/config_flag/src/tests/cases/", test_name};
+    base = {"build/fault_fix/src/tests/cases/", test_name};
     void'($value$plusargs("vectors=%s", base));
     $readmemh({base, "_meta.hex"}, meta_mem);
     $readmemh({base, "_seg.hex"}, seg_mem);
