--- a/rtl/linker.sv
+++ b/rtl/linker.sv
@@ -583,9 +583,20 @@
     end
   end
 
+  // Scratch fix: the flag one cycle late, in the trailer's bit 10
+  logic config_late;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      config_late <= 1'b0;
+    end else begin
+      config_late <= config_loaded;
+    end
+  end
+
   // Trailer word
   assign fit_trailer_word = {1'b1, event_number, bank_loaded, bank_dropped, bank_bank_overflow,
-                             bank_list_overflow, bank_unslotted, bank_edge_removed, 1'b0, config_loaded,
+                             bank_list_overflow, bank_unslotted, bank_edge_removed, config_late, config_loaded,
                              bank_accepted};
 
 endmodule
