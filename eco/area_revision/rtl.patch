--- a/rtl/bc_rx.sv
+++ b/rtl/bc_rx.sv
@@ -2,7 +2,9 @@
 // A segment is classed for this quadrant (own, lower or upper neighbour) and its azimuth is
 // written into its bank's queue for the current event half, eight entries per bank, class
 // and half. A ninth segment of a class only sets the bank's overflow flag, and the end of
-// event is a flag per half outside the queues, so it is never dropped.
+// event is a flag per half outside the queues, so it is never dropped. The class fixes the
+// home quadrant, so an entry keeps the ten bits below it and the top two are rebuilt from
+// quad on the way out.
 module bc_rx
   import tf_pkg::*;
 (
@@ -118,7 +120,7 @@
   logic        put_valid;
   logic [2:0]  put_class;
   logic [1:0]  put_bank;
-  logic [11:0] put_azimuth;
+  logic [9:0]  put_azimuth;
   logic        put_end;
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -126,13 +128,13 @@
       put_valid <= 1'b0;
       put_class <= 3'd0;
       put_bank <= 2'd0;
-      put_azimuth <= 12'd0;
+      put_azimuth <= 10'd0;
       put_end <= 1'b0;
     end else begin
       put_valid <= in_valid && in_kind == BC_SEGMENT && seg_class != 3'd0;
       put_class <= seg_class;
       put_bank <= seg_bank;
-      put_azimuth <= seg_azimuth;
+      put_azimuth <= seg_azimuth[9:0];
       put_end <= in_valid && in_kind == BC_END;
     end
   end
@@ -155,12 +157,19 @@
     end
   end
 
+  // Home quadrant of each class
+  logic [2:0][1:0] class_home;
+
+  assign class_home[OWN] = quad;
+  assign class_home[LOWER] = quad - 2'd1;
+  assign class_home[UPPER] = quad + 2'd1;
+
   for (genvar h = 0; h < 2; h++) begin : g_half
     for (genvar k = 0; k < 4; k++) begin : g_bank
       for (genvar c = 0; c < 3; c++) begin : g_class
         for (genvar j = 0; j < 8; j++) begin : g_entry
           logic entry_clk;
-          logic [11:0] value;
+          logic [9:0] value;
 
           clock_gate u_gate (
             .clk(clk),
@@ -171,13 +180,13 @@
 
           always_ff @(posedge entry_clk or negedge rst_n) begin
             if (!rst_n) begin
-              value <= 12'd0;
+              value <= 10'd0;
             end else begin
               value <= put_azimuth;
             end
           end
 
-          assign azimuth[k][h][c][j] = value;
+          assign azimuth[k][h][c][j] = {class_home[c], value};
         end
       end
     end
--- a/rtl/cfg_xfer.sv
+++ b/rtl/cfg_xfer.sv
@@ -1,8 +1,8 @@
 // Configuration and status transfer between ring_clk and core_clk. A load is
 // a four-phase request and acknowledge: once the pipeline is idle and the
 // acknowledge reads low, the core raises its request, copies the committed set
-// into a holding register when the acknowledge arrives, keeps the request up
-// four more cycles and applies the copy only if the acknowledge stayed high.
+// into the core's set when the acknowledge arrives, keeps the request up four
+// more cycles and applies the copy only if the acknowledge stayed high.
 // Status goes the other way as a held word announced by a toggle, which the
 // ring side echoes once it has taken its copy.
 module cfg_xfer
@@ -124,26 +124,19 @@
     end
   end
 
-  // Holding and applied sets
-  cfg_t holding;
-
+  // Core's set
   // committed is stable while the acknowledge is high, because the ring
   // side holds commits while it sees the request.
+  // The copy is the set in use from the moment it is taken. No unit reads
+  // cfg from the request until cfg_applied, because load_wanted keeps the
+  // pipeline empty and closed, and a discarded copy is overwritten by the
+  // next one before any apply.
   cfg_store u_holding (
     .clk(core_clk),
     .rst_n(core_rst_n),
     .scan_en(scan_en),
     .load(copy),
     .d(committed),
-    .q(holding)
-  );
-
-  cfg_store u_applied (
-    .clk(core_clk),
-    .rst_n(core_rst_n),
-    .scan_en(scan_en),
-    .load(apply),
-    .d(holding),
     .q(cfg)
   );
 
--- a/rtl/linker.sv
+++ b/rtl/linker.sv
@@ -386,12 +386,6 @@
   logic [2:0]       hand_slot;
   logic             last_slot;
   logic [15:0]      event_number;
-  logic [4:0]       hand_row;
-  logic [8:0]       hand_bin;
-  logic             hand_four;
-  logic [7:0]       hand_mask;
-  logic [7:0][7:0]  hand_distance;
-  logic [7:0]       hand_negative;
   logic [5:0]       hand_factor;
   logic [3:0][10:0] hand_offset;
   logic [7:0][8:0]  hand_deviation;
@@ -399,28 +393,32 @@
 
   assign last_slot = 4'(hand_slot) + 4'd1 == bank_loaded;
 
-  logic [4:0]       hand_row_next;
-  logic [8:0]       hand_bin_next;
-  logic             hand_four_next;
-  logic [7:0]       hand_mask_next;
-  logic [7:0][7:0]  hand_distance_next;
-  logic [7:0]       hand_negative_next;
+  // Slot select
+  // The bank loads only in HAND_IDLE and hand_slot steps only in HAND_OFFER,
+  // so the selected slot is stable from HAND_SELECT to HAND_COMPUTE, the
+  // steps that read it, and needs no register of its own.
+  logic [4:0]       hand_row;
+  logic [8:0]       hand_bin;
+  logic             hand_four;
+  logic [7:0]       hand_mask;
+  logic [7:0][7:0]  hand_distance;
+  logic [7:0]       hand_negative;
 
   always_comb begin
-    hand_row_next = '0;
-    hand_bin_next = '0;
-    hand_four_next = 1'b0;
-    hand_mask_next = '0;
-    hand_distance_next = '0;
-    hand_negative_next = '0;
+    hand_row = '0;
+    hand_bin = '0;
+    hand_four = 1'b0;
+    hand_mask = '0;
+    hand_distance = '0;
+    hand_negative = '0;
     for (int j = 0; j < TRACK_SLOTS; j++) begin
       if (hand_slot == 3'(j)) begin
-        hand_row_next = bank_row[j];
-        hand_bin_next = bank_bin[j];
-        hand_four_next = bank_four[j];
-        hand_mask_next = bank_mask[j];
-        hand_distance_next = bank_distance[j];
-        hand_negative_next = bank_negative[j];
+        hand_row = bank_row[j];
+        hand_bin = bank_bin[j];
+        hand_four = bank_four[j];
+        hand_mask = bank_mask[j];
+        hand_distance = bank_distance[j];
+        hand_negative = bank_negative[j];
       end
     end
   end
@@ -466,17 +464,9 @@
   end
 
   // Hand-off registers, each behind a gate on its own step
-  logic select_clk;
   logic offset_clk;
   logic record_clk;
 
-  clock_gate u_select_gate (
-    .clk      (clk),
-    .enable   (hand_state == HAND_SELECT),
-    .scan_en  (scan_en),
-    .gated_clk(select_clk)
-  );
-
   clock_gate u_offset_gate (
     .clk      (clk),
     .enable   (hand_state == HAND_OFFSET),
@@ -484,24 +474,6 @@
     .gated_clk(offset_clk)
   );
 
-  always_ff @(posedge select_clk or negedge rst_n) begin
-    if (!rst_n) begin
-      hand_row <= '0;
-      hand_bin <= '0;
-      hand_four <= 1'b0;
-      hand_mask <= '0;
-      hand_distance <= '0;
-      hand_negative <= '0;
-    end else begin
-      hand_row <= hand_row_next;
-      hand_bin <= hand_bin_next;
-      hand_four <= hand_four_next;
-      hand_mask <= hand_mask_next;
-      hand_distance <= hand_distance_next;
-      hand_negative <= hand_negative_next;
-    end
-  end
-
   always_ff @(posedge offset_clk or negedge rst_n) begin
     if (!rst_n) begin
       hand_offset <= '0;
