--- a/rtl/fill_engine.sv
+++ b/rtl/fill_engine.sv
@@ -2,7 +2,8 @@
 // Each row takes the own group and then the neighbour group that can reach it, every group
 // of up to eight segments is evaluated in one cycle, and one read-modify-write goes out per
 // word that the group touches. The engine also owns the bank's port registers, so the scan's
-// reads and clears and the clearing after reset pass through the same pipeline.
+// reads and clears and the clearing after reset pass through the same pipeline. It reports
+// per half how many leading rows are written, so that the scan can follow it row by row.
 module fill_engine (
   input  logic        clk,
   input  logic        rst_n,
@@ -16,7 +17,7 @@
   input  logic [1:0]  event_end,
   input  logic        release_valid,
   input  logic        release_half,
-  output logic [1:0]  done,
+  output logic [1:0][5:0] filled_rows,
 
   input  logic        clear_active,
   input  logic [7:0]  clear_addr,
@@ -43,6 +44,7 @@
   logic        load_group;
   logic        in_flight;
   logic [3:0]  pending;
+  logic [1:0]  done;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -314,4 +316,32 @@
 
   assign in_flight = a_fill || r_fill || d_fill || w_fill;
 
+  // Rows written
+  // Rows go out in order, so the first row not yet written is that of the oldest fill write in
+  // flight, else that of the group being issued. Row 0 counts as open until the walk has left it,
+  // because the group register still holds the last event's row when the walk starts.
+  logic [5:0] frontier;
+
+  always_comb begin
+    if (w_fill) begin
+      frontier = {1'b0, wr_addr[6:2]};
+    end else if (d_fill) begin
+      frontier = {1'b0, d_addr[6:2]};
+    end else if (r_fill) begin
+      frontier = {1'b0, r_addr[6:2]};
+    end else if (a_fill) begin
+      frontier = {1'b0, a_addr[6:2]};
+    end else if (walking) begin
+      frontier = row == 5'd0 ? 6'd0 : {1'b0, group_row};
+    end else if (pending != 4'd0) begin
+      frontier = {1'b0, group_row};
+    end else begin
+      frontier = 6'd32;
+    end
+  end
+
+  for (genvar h = 0; h < 2; h++) begin : g_filled
+    assign filled_rows[h] = done[h] ? 6'd32 : (active && half == 1'(h) ? frontier : 6'd0);
+  end
+
 endmodule
--- a/rtl/hough_quadrant.sv
+++ b/rtl/hough_quadrant.sv
@@ -85,7 +85,7 @@
   // Fill engines and banks
   logic             scan_read;
   logic [7:0]       scan_addr;
-  logic [3:0][1:0]  fill_done;
+  logic [3:0][1:0][5:0] filled_rows;
   logic [3:0][31:0] bank_word;
   logic [3:0]       rd_en;
   logic [3:0][7:0]  rd_addr;
@@ -106,7 +106,7 @@
     .event_end(event_end),
     .release_valid(release_valid),
     .release_half(release_half),
-    .done(fill_done[0]),
+    .filled_rows(filled_rows[0]),
     .clear_active(clear_active),
     .clear_addr(clear_addr),
     .scan_read(scan_read),
@@ -132,7 +132,7 @@
     .event_end(event_end),
     .release_valid(release_valid),
     .release_half(release_half),
-    .done(fill_done[1]),
+    .filled_rows(filled_rows[1]),
     .clear_active(clear_active),
     .clear_addr(clear_addr),
     .scan_read(scan_read),
@@ -158,7 +158,7 @@
     .event_end(event_end),
     .release_valid(release_valid),
     .release_half(release_half),
-    .done(fill_done[2]),
+    .filled_rows(filled_rows[2]),
     .clear_active(clear_active),
     .clear_addr(clear_addr),
     .scan_read(scan_read),
@@ -184,7 +184,7 @@
     .event_end(event_end),
     .release_valid(release_valid),
     .release_half(release_half),
-    .done(fill_done[3]),
+    .filled_rows(filled_rows[3]),
     .clear_active(clear_active),
     .clear_addr(clear_addr),
     .scan_read(scan_read),
@@ -248,7 +248,7 @@
     .clk(core_clk),
     .rst_n(rst_n),
     .scan_en(scan_en),
-    .fill_done(fill_done),
+    .filled_rows(filled_rows),
     .bank_word(bank_word),
     .allow_three(allow_three),
     .allow_four(allow_four),
--- a/rtl/peak_scan.sv
+++ b/rtl/peak_scan.sv
@@ -1,4 +1,4 @@
-// Peak scan of one histogram half, once all four fills of its event have written back.
+// Peak scan of one histogram half, following the four fills of its event row by row.
 // Every word address is read in the four banks at once and cleared three cycles later, the
 // bins are counted into levels (three or more, four), and a window of the previous two rows
 // gives each word its eight neighbours for the local-maximum rule. Peak and edge words leave
@@ -10,7 +10,7 @@
   input  logic        rst_n,
   input  logic        scan_en,
 
-  input  logic [3:0][1:0]  fill_done,
+  input  logic [3:0][1:0][5:0] filled_rows,
   input  logic [3:0][31:0] bank_word,
   input  logic        allow_three,
   input  logic        allow_four,
@@ -40,7 +40,41 @@
   logic       shift;
   logic       finish;
 
-  assign issue = active && step != STEPS && credits != SKID_DEPTH;
+  // A row is read only once every bank has written it. The flag is registered for the step after
+  // this one, which may be the next row, so it never admits a row early, and it stays low in the
+  // first active cycle because the step is not yet reset when it is formed. The steps past the
+  // last row wait for the whole fill.
+  logic [5:0] next_step_row;
+  logic [4:0] next_row;
+  logic       started;
+  logic       rows_ready;
+
+  assign next_step_row = step[7:2] + {5'd0, step[1:0] == 2'd3};
+  assign next_row = next_step_row[5] ? 5'd31 : next_step_row[4:0];
+
+  always_comb begin
+    started = 1'b1;
+    for (int e = 0; e < 4; e++) begin
+      if (filled_rows[e][half] == 6'd0) begin
+        started = 1'b0;
+      end
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      rows_ready <= 1'b0;
+    end else begin
+      rows_ready <= active;
+      for (int e = 0; e < 4; e++) begin
+        if (filled_rows[e][half] <= {1'b0, next_row}) begin
+          rows_ready <= 1'b0;
+        end
+      end
+    end
+  end
+
+  assign issue = active && step != STEPS && credits != SKID_DEPTH && rows_ready;
   assign scan_read = issue && !step[7];
   assign scan_addr = {half, step[6:0]};
 
@@ -51,7 +85,7 @@
       step <= 8'd0;
       credits <= 3'd0;
     end else begin
-      if (!active && fill_done[0][half] && fill_done[1][half] && fill_done[2][half] && fill_done[3][half]) begin
+      if (!active && started) begin
         active <= 1'b1;
         step <= 8'd0;
       end else if (issue) begin
