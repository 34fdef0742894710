--- a/rtl/linker.sv
+++ b/rtl/linker.sv
@@ -25,6 +25,7 @@
   input  logic [3:0]       list_overflow,
   input  logic [7:0]       unslotted,
   input  logic [7:0]       edge_removed,
+  input  logic             cfg_applied,
 
   output logic [1:0]       store_rd_en,
   output logic [7:0]       store_rd_addr,
@@ -567,8 +568,24 @@
     end
   end
 
+  // Configuration flag
+  // Set when a load has been applied and cleared once the next trailer is taken. A load waits
+  // until the last trailer has left, so the flag is stable while that trailer is offered.
+  logic config_loaded;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      config_loaded <= 1'b0;
+    end else if (cfg_applied) begin
+      config_loaded <= 1'b1;
+    end else if (fit_valid && fit_ready && fit_trailer) begin
+      config_loaded <= 1'b0;
+    end
+  end
+
   // Trailer word
   assign fit_trailer_word = {1'b1, event_number, bank_loaded, bank_dropped, bank_bank_overflow,
-                             bank_list_overflow, bank_unslotted, bank_edge_removed, 2'd0, bank_accepted};
+                             bank_list_overflow, bank_unslotted, bank_edge_removed, 1'b0, config_loaded,
+                             bank_accepted};
 
 endmodule
--- a/rtl/track_finder.sv
+++ b/rtl/track_finder.sv
@@ -345,6 +345,7 @@
     .list_overflow   (list_overflow),
     .unslotted       (unslotted),
     .edge_removed    (edge_removed),
+    .cfg_applied     (cfg_applied),
     .store_rd_en     (store_rd_en),
     .store_rd_addr   (store_rd_addr),
     .store_fields    (store_fields),
