--- a/rtl/hough_quadrant.sv
+++ b/rtl/hough_quadrant.sv
@@ -12,7 +12,7 @@
 
   output logic        pk_valid,
   input  logic        pk_ready,
-  output logic [6:0]  pk_data,
+  output logic [13:0] pk_data,
 
   input  logic        test_mode,
   input  logic        scan_en,
--- a/rtl/merge_quadrant.sv
+++ b/rtl/merge_quadrant.sv
@@ -1,8 +1,8 @@
 // One partition's peak stream into its candidate list and edge table.
-// Beats are queued as they arrive, paired into 14-bit words and decoded into the list (16
+// Words are queued as they arrive and decoded from the head of the queue into the list (16
 // entries) and the edge table (32 rows by two sides). Once the trailer is taken the quadrant
 // stops reading its queue until the walk clears the tables, and pk_ready falls while the queue
-// has room for fewer than four more beats. The walk takes the list from its head, one entry a
+// has room for fewer than four more words. The walk takes the list from its head, one entry a
 // cycle, as the entries shift down.
 module merge_quadrant
   import tf_pkg::*;
@@ -12,7 +12,7 @@
   input  logic              scan_en,
 
   input  logic              pk_valid,
-  input  logic [6:0]        pk_data,
+  input  logic [13:0]       pk_data,
   output logic              pk_ready,
 
   input  logic              shift,
@@ -29,32 +29,32 @@
   output logic              trailer_word
 );
 
-  localparam int DEPTH = 8;
+  localparam int DEPTH = 6;
 
   // Pin register
-  logic       beat_valid;
-  logic [6:0] beat;
+  logic        arrival_valid;
+  logic [13:0] arrival;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      beat_valid <= 1'b0;
-      beat <= '0;
+      arrival_valid <= 1'b0;
+      arrival <= '0;
     end else begin
-      beat_valid <= pk_valid;
-      beat <= pk_data;
+      arrival_valid <= pk_valid;
+      arrival <= pk_data;
     end
   end
 
-  // Beat queue
-  logic [DEPTH-1:0][6:0] queue;
-  logic [2:0] write_ptr;
-  logic [2:0] read_ptr;
-  logic [3:0] queue_count;
-  logic       pop;
-  logic       word_valid;
+  // Word queue
+  logic [DEPTH-1:0][13:0] queue;
+  logic [2:0]  write_ptr;
+  logic [2:0]  read_ptr;
+  logic [2:0]  queue_count;
+  logic        word_valid;
   logic [13:0] word;
 
-  assign pop = queue_count != 4'd0 && !done && !trailer_word;
+  assign word_valid = queue_count != 3'd0 && !done;
+  assign word = queue[read_ptr];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -64,40 +64,17 @@
       queue_count <= '0;
       pk_ready <= 1'b0;
     end else begin
-      if (beat_valid) begin
-        queue[write_ptr] <= beat;
-        write_ptr <= write_ptr + 3'd1;
+      if (arrival_valid) begin
+        queue[write_ptr] <= arrival;
+        write_ptr <= write_ptr == 3'(DEPTH - 1) ? 3'd0 : write_ptr + 3'd1;
       end
-      if (pop) begin
-        read_ptr <= read_ptr + 3'd1;
+      if (word_valid) begin
+        read_ptr <= read_ptr == 3'(DEPTH - 1) ? 3'd0 : read_ptr + 3'd1;
       end
-      queue_count <= queue_count + 4'(beat_valid) - 4'(pop);
-      // Up to four beats can follow the ones counted here, two under the partition's two-cycle
+      queue_count <= queue_count + 3'(arrival_valid) - 3'(word_valid);
+      // Up to four words can follow the ones counted here, two under the partition's two-cycle
       // rule and two in the registers on the way, so four entries are kept free
-      pk_ready <= queue_count + 4'(beat_valid) <= 4'(DEPTH - 4);
-    end
-  end
-
-  // Word assembly, first beat carries bits 13:7
-  logic       half_valid;
-  logic [6:0] half_beat;
-
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      half_valid <= 1'b0;
-      half_beat <= '0;
-      word_valid <= 1'b0;
-      word <= '0;
-    end else begin
-      word_valid <= pop && half_valid;
-      if (pop) begin
-        half_valid <= !half_valid;
-        if (half_valid) begin
-          word <= {half_beat, queue[read_ptr]};
-        end else begin
-          half_beat <= queue[read_ptr];
-        end
-      end
+      pk_ready <= queue_count + 3'(arrival_valid) <= 3'(DEPTH - 4);
     end
   end
 
--- a/rtl/peak_merge.sv
+++ b/rtl/peak_merge.sv
@@ -1,5 +1,5 @@
 // Peak merger: four quadrant streams into the track slots.
-// Each quadrant drains its beats into its own candidate list and edge table. Once all four
+// Each quadrant drains its words into its own candidate list and edge table. Once all four
 // trailers of an event are in and the linker is free, we walk the lists in quadrant order and
 // list order, drop edge candidates that lose against the neighbouring quadrant's edge table,
 // and load the slots, so the result does not depend on the order in which the trailers came.
@@ -12,7 +12,7 @@
   input  logic            scan_en,
 
   input  logic [3:0]      pk_valid,
-  input  logic [3:0][6:0] pk_data,
+  input  logic [3:0][13:0] pk_data,
   output logic [3:0]      pk_ready,
   output logic [3:0]      ready_word,
   output logic [3:0]      trailer_word,
--- a/rtl/peak_tx.sv
+++ b/rtl/peak_tx.sv
@@ -1,5 +1,5 @@
-// Peak word queue and the two-beat sender on pk_*, with the pin registers of the bus.
-// A beat leaves only where pk_ready was high two cycles before, which is the registered
+// Peak word queue and the sender on pk_*, one whole word a beat, with the pin registers of the
+// bus. A word leaves only where pk_ready was high two cycles before, which is the registered
 // pk_ready seen one cycle ahead of the output register. The ready word after the bank clear
 // enters the same queue.
 module peak_tx
@@ -16,7 +16,7 @@
 
   output logic        pk_valid,
   input  logic        pk_ready,
-  output logic [6:0]  pk_data
+  output logic [13:0] pk_data
 );
 
   localparam int DEPTH = 4;
@@ -28,7 +28,6 @@
   logic       write;
   logic [13:0] write_word;
   logic       beat;
-  logic       second;
   logic       pop;
 
   assign room = used != 3'(DEPTH);
@@ -67,7 +66,7 @@
   assign head = entry[read_slot];
 
   assign beat = ready_q && used != 3'd0;
-  assign pop = beat && second;
+  assign pop = beat;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -75,7 +74,6 @@
       write_slot <= 2'd0;
       read_slot <= 2'd0;
       used <= 3'd0;
-      second <= 1'b0;
     end else begin
       if (send_ready) begin
         ready_pending <= 1'b1;
@@ -94,10 +92,6 @@
       end else if (!write && pop) begin
         used <= used - 3'd1;
       end
-
-      if (beat) begin
-        second <= !second;
-      end
     end
   end
 
@@ -106,11 +100,11 @@
     if (!rst_n) begin
       ready_q <= 1'b0;
       pk_valid <= 1'b0;
-      pk_data <= 7'd0;
+      pk_data <= 14'd0;
     end else begin
       ready_q <= pk_ready;
       pk_valid <= beat;
-      pk_data <= beat ? (second ? head[6:0] : head[13:7]) : 7'd0;
+      pk_data <= beat ? head : 14'd0;
     end
   end
 
--- a/rtl/track_finder.sv
+++ b/rtl/track_finder.sv
@@ -188,7 +188,7 @@
   // Partitions, chained for scan in the order NE, NW, SW, SE
   logic [3:0]      pk_valid;
   logic [3:0]      pk_ready;
-  logic [3:0][6:0] pk_data;
+  logic [3:0][13:0] pk_data;
   logic [3:0]      scan_quad01;
   logic [3:0]      scan_quad12;
   logic [3:0]      scan_quad23;
