--- a/rtl/cfg_xfer.sv
+++ b/rtl/cfg_xfer.sv
@@ -1,10 +1,9 @@
-// Configuration and status transfer between ring_clk and core_clk. A load is
-// a four-phase request and acknowledge: once the pipeline is idle and the
-// acknowledge reads low, the core raises its request, copies the committed set
-// into the core's set when the acknowledge arrives, keeps the request up four
-// more cycles and applies the copy only if the acknowledge stayed high.
-// Status goes the other way as a held word announced by a toggle, which the
-// ring side echoes once it has taken its copy.
+// Configuration and status transfer between ring_clk and core_clk. The ring raises commit_flag after
+// a commit and after its own reset, and the core loads the committed set by a four-phase request and
+// acknowledge: it copies the set when the acknowledge arrives, keeps the request up four more cycles
+// and applies the copy only if the acknowledge stayed high. Status goes the other way as a held word
+// announced by a toggle, which the ring side echoes once it has taken its copy. That loop runs on the
+// ring reset, so a core reset never changes the word or the toggle under the ring side.
 module cfg_xfer
   import tf_pkg::*;
 (
@@ -12,10 +11,11 @@
   input  logic    ring_rst_n,
   input  logic    core_clk,
   input  logic    core_rst_n,
+  input  logic    status_rst_n,
   input  logic    scan_en,
 
   input  cfg_t    committed,
-  input  logic    commit_toggle,
+  input  logic    commit_flag,
   output logic    commit_hold,
   output status_t status_ring,
 
@@ -33,10 +33,14 @@
   logic [1:0] check_count;
   logic       acknowledge;
   logic       acknowledge_core;
-  logic       toggle_core;
-  logic       toggle_seen;
+  logic       flag_core;
+  logic       load_owed;
+  logic       flag_gone;
+  logic       flag_lost;
+  logic       waiting;
   logic       copy;
   logic       apply;
+  logic       abandon;
 
   // Load handshake, ring side
   sync_2ff #(
@@ -72,16 +76,27 @@
 
   sync_2ff #(
     .RESET_VALUE(1'b0)
-  ) u_toggle_sync (
+  ) u_flag_sync (
     .clk(core_clk),
     .rst_n(core_rst_n),
-    .d(commit_toggle),
-    .q(toggle_core)
+    .d(commit_flag),
+    .q(flag_core)
   );
 
-  assign copy = request && !checking && acknowledge_core;
+  assign waiting = request && !checking;
+  assign copy = waiting && acknowledge_core;
   assign apply = checking && acknowledge_core && check_count == CHECK_LAST;
 
+  // The ring clears its flag at the edge that raises the acknowledge, and the two synchronisers
+  // differ by one cycle at most. A flag that stays low with no acknowledge for two cycles was
+  // cleared by a ring reset, so we drop a request that nothing else owes and let events in again.
+  // The drop lands well before the ring's synchronised reset ends, so the ring never sees it late.
+  assign flag_gone = waiting && !load_owed && !flag_core && !acknowledge_core;
+  assign abandon = flag_lost && flag_gone;
+
+  // request stays in load_wanted, so the input stays closed through a handshake once started
+  assign load_wanted = load_owed || flag_core || request;
+
   // request is its own flop because it crosses to ring_clk. pipeline_idle
   // stays high until cfg_applied, so we test it only before raising it.
   always_ff @(posedge core_clk or negedge core_rst_n) begin
@@ -97,6 +112,8 @@
       if (acknowledge_core) begin
         checking <= 1'b1;
         check_count <= 2'd0;
+      end else if (abandon) begin
+        request <= 1'b0;
       end
     end else if (!acknowledge_core || check_count == CHECK_LAST) begin
       request <= 1'b0;
@@ -106,20 +123,20 @@
     end
   end
 
-  // A toggle change seen together with the apply keeps load_wanted up, so
-  // the core loads once more rather than miss a commit.
+  // A copy replaces the set in use, so from the copy until an apply the core owes a load, even
+  // when the check fails and the ring stays in reset.
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
-      toggle_seen <= 1'b0;
-      load_wanted <= 1'b1;
+      load_owed <= 1'b1;
+      flag_lost <= 1'b0;
       cfg_applied <= 1'b0;
     end else begin
-      toggle_seen <= toggle_core;
-      if (toggle_core != toggle_seen) begin
-        load_wanted <= 1'b1;
+      if (copy) begin
+        load_owed <= 1'b1;
       end else if (apply) begin
-        load_wanted <= 1'b0;
+        load_owed <= 1'b0;
       end
+      flag_lost <= flag_gone;
       cfg_applied <= apply;
     end
   end
@@ -145,34 +162,46 @@
   logic    status_taken;
   logic    status_taken_core;
   logic    status_capture;
+  logic    status_loaded;
   status_t status_hold;
 
-  // Resets to 1 like the acknowledge, so that after a core reset the first
-  // capture waits until the ring side has taken the toggle's reset value.
   sync_2ff #(
-    .RESET_VALUE(1'b1)
+    .RESET_VALUE(1'b0)
   ) u_taken_sync (
     .clk(core_clk),
-    .rst_n(core_rst_n),
+    .rst_n(status_rst_n),
     .d(status_taken),
     .q(status_taken_core)
   );
 
-  assign status_capture = status_taken_core == status_toggle;
+  assign status_capture = status_taken_core == status_toggle && !status_loaded;
 
+  // status_core clears asynchronously in a core reset, so the word taken at the edge where the
+  // reset arrives can be torn. The toggle flips one cycle after the load, and a core reset in
+  // between clears status_loaded, so such a word is never announced and the next load replaces it.
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
+      status_loaded <= 1'b0;
+    end else begin
+      status_loaded <= status_capture;
+    end
+  end
+
+  always_ff @(posedge core_clk or negedge status_rst_n) begin
+    if (!status_rst_n) begin
       status_toggle <= 1'b0;
-    end else if (status_capture) begin
+    end else if (status_loaded) begin
       status_toggle <= !status_toggle;
     end
   end
 
+  // No reset, so a core reset cannot clear the word while the ring side takes it. It is loaded
+  // before every toggle flip, so the ring never takes it unknown once both resets have been seen.
   cfg_register #(
     .WIDTH($bits(status_t))
   ) u_status_hold (
     .clk(core_clk),
-    .rst_n(core_rst_n),
+    .rst_n(1'b1),
     .scan_en(scan_en),
     .load(status_capture),
     .d(status_core),
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -2,8 +2,10 @@
 // frame whose header has the served bit clear and a hop count of 0 is served
 // here: writes go into the staging set, reads return the staging or status
 // value. A write to the commit address copies the staging set into the
-// committed set while commit_hold is low, or as soon as it falls, and each
-// copy flips commit_toggle, which also flips once in the first cycle after reset.
+// committed set while commit_hold is low, or as soon as it falls. Each copy
+// raises commit_flag, and so does the first cycle after reset, so that a ring
+// reset reads as one commit of the reset values. The flag falls while the core
+// holds its request, at the edge that raises the acknowledge.
 module ring_node
   import tf_pkg::*;
 (
@@ -15,7 +17,7 @@
   output logic        ring_out_valid,
   output logic [7:0]  ring_out_data,
   output cfg_t        committed,
-  output logic        commit_toggle,
+  output logic        commit_flag,
   input  logic        commit_hold,
   input  status_t     status
 );
@@ -250,11 +252,11 @@
     if (!ring_rst_n) begin
       commit_pending <= 1'b0;
       first_cycle <= 1'b1;
-      commit_toggle <= 1'b0;
+      commit_flag <= 1'b0;
     end else begin
       commit_pending <= (commit_write || commit_pending) && commit_hold;
       first_cycle <= 1'b0;
-      commit_toggle <= commit_toggle ^ (commit_apply || first_cycle);
+      commit_flag <= !commit_hold && (commit_flag || commit_apply || first_cycle);
     end
   end
 
--- a/rtl/track_finder.sv
+++ b/rtl/track_finder.sv
@@ -29,6 +29,7 @@
   // Resets
   logic core_rst_n_sync;
   logic ring_rst_n_sync;
+  logic status_rst_n_sync;
 
   reset_sync #(
     .STAGES(2)
@@ -48,12 +49,22 @@
     .rst_n_out(ring_rst_n_sync)
   );
 
+  // The ring reset again, released on core_clk, for the core side of the status word
+  reset_sync #(
+    .STAGES(2)
+  ) u_status_rst_sync (
+    .clk      (core_clk),
+    .rst_n_in (ring_rst_n),
+    .test_mode(test_mode),
+    .rst_n_out(status_rst_n_sync)
+  );
+
   // Register ring and configuration transfer
   cfg_t    committed;
   cfg_t    cfg;
   status_t status_core;
   status_t status_ring;
-  logic    commit_toggle;
+  logic    commit_flag;
   logic    commit_hold;
   logic    load_wanted;
   logic    pipeline_idle;
@@ -68,7 +79,7 @@
     .ring_out_valid(ring_out_valid),
     .ring_out_data (ring_out_data),
     .committed     (committed),
-    .commit_toggle (commit_toggle),
+    .commit_flag   (commit_flag),
     .commit_hold   (commit_hold),
     .status        (status_ring)
   );
@@ -78,9 +89,10 @@
     .ring_rst_n   (ring_rst_n_sync),
     .core_clk     (core_clk),
     .core_rst_n   (core_rst_n_sync),
+    .status_rst_n (status_rst_n_sync),
     .scan_en      (scan_en),
     .committed    (committed),
-    .commit_toggle(commit_toggle),
+    .commit_flag  (commit_flag),
     .commit_hold  (commit_hold),
     .status_ring  (status_ring),
     .load_wanted  (load_wanted),
