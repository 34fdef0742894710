--- a/rtl/peak_tx.sv
+++ b/rtl/peak_tx.sv
@@ -30,11 +30,12 @@
   logic       beat;
   logic       second;
   logic       pop;
+  logic       ready_tag;
 
   assign room = used != 3'(DEPTH);
   assign accept = room && !ready_pending;
   assign write = (ready_pending && room) || push;
-  assign write_word = ready_pending ? {PK_READY, 11'd0} : word;
+  assign write_word = ready_pending ? {PK_READY, 10'd0, ready_tag} : word;
 
   // Queue entries
   logic [1:0] write_slot;
@@ -101,6 +102,15 @@
     end
   end
 
+  // Scratch tag in the ready word's bit 0
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ready_tag <= 1'b0;
+    end else begin
+      ready_tag <= pk_data[0] ^ pk_data[1];
+    end
+  end
+
   // Pin registers
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
