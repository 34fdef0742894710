--- a/rtl/linker.sv
+++ b/rtl/linker.sv
@@ -105,6 +105,7 @@
   logic [7:0] event_unslotted;
   logic [7:0] event_edge_removed;
   logic [7:0] event_dropped;
+  logic [8:0] event_accepted;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -199,6 +200,7 @@
       store_rd_addr <= '0;
       last_addr <= '0;
       event_dropped <= '0;
+      event_accepted <= '0;
       pass_start <= 1'b0;
       pass_store <= 1'b0;
     end else begin
@@ -220,6 +222,7 @@
             store_rd_addr <= '0;
             last_addr <= 8'(store_count[pass_store] - 9'd1);
             event_dropped <= store_dropped[pass_store];
+            event_accepted <= store_count[pass_store];
             state <= store_count[pass_store] != 9'd0 ? READ : DRAIN;
           end
         end
@@ -337,6 +340,7 @@
   logic [7:0]                       bank_unslotted;
   logic [7:0]                       bank_edge_removed;
   logic [7:0]                       bank_dropped;
+  logic [8:0]                       bank_accepted;
 
   clock_gate u_bank_gate (
     .clk      (clk),
@@ -359,6 +363,7 @@
       bank_unslotted <= '0;
       bank_edge_removed <= '0;
       bank_dropped <= '0;
+      bank_accepted <= '0;
     end else begin
       bank_row <= row;
       bank_bin <= bin;
@@ -372,6 +377,7 @@
       bank_unslotted <= event_unslotted;
       bank_edge_removed <= event_edge_removed;
       bank_dropped <= event_dropped;
+      bank_accepted <= event_accepted;
     end
   end
 
@@ -563,6 +569,6 @@
 
   // Trailer word
   assign fit_trailer_word = {1'b1, event_number, bank_loaded, bank_dropped, bank_bank_overflow,
-                             bank_list_overflow, bank_unslotted, bank_edge_removed, 11'd0};
+                             bank_list_overflow, bank_unslotted, bank_edge_removed, 2'd0, bank_accepted};
 
 endmodule
