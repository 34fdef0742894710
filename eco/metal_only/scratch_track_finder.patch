--- a/rtl/linker.sv
+++ b/rtl/linker.sv
@@ -567,8 +567,20 @@
     end
   end
 
+  // Scratch tag in the trailer's bit 9
+  logic trailer_tag;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      trailer_tag <= 1'b0;
+    end else begin
+      trailer_tag <= event_number[0] ^ bank_loaded[0];
+    end
+  end
+
   // Trailer word
   assign fit_trailer_word = {1'b1, event_number, bank_loaded, bank_dropped, bank_bank_overflow,
-                             bank_list_overflow, bank_unslotted, bank_edge_removed, 2'd0, bank_accepted};
+                             bank_list_overflow, bank_unslotted, bank_edge_removed, 1'b0, trailer_tag,
+                             bank_accepted};
 
 endmodule
