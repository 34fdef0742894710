// Configuration and status transfer between ring_clk and core_clk. A load is
// a four-phase request and acknowledge: once the pipeline is idle and the
// acknowledge reads low, the core raises its request, copies the committed set
// into a holding register when the acknowledge arrives, keeps the request up
// four more cycles and applies the copy only if the acknowledge stayed high.
// Status goes the other way as a held word announced by a toggle, which the
// ring side echoes once it has taken its copy.
module cfg_xfer
  import tf_pkg::*;
(
  input  logic    ring_clk,
  input  logic    ring_rst_n,
  input  logic    core_clk,
  input  logic    core_rst_n,
  input  logic    scan_en,

  input  cfg_t    committed,
  input  logic    commit_toggle,
  output logic    commit_hold,
  output status_t status_ring,

  output logic    load_wanted,
  input  logic    pipeline_idle,
  output cfg_t    cfg,
  output logic    cfg_applied,
  input  status_t status_core
);

  localparam logic [1:0] CHECK_LAST = 2'd3;

  logic       request;
  logic       checking;
  logic [1:0] check_count;
  logic       acknowledge;
  logic       acknowledge_core;
  logic       toggle_core;
  logic       toggle_seen;
  logic       copy;
  logic       apply;

  // Load handshake, ring side
  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(request),
    .q(commit_hold)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= commit_hold;
    end
  end

  // Load handshake, core side

  // Resets to 1, so that after a core reset the request waits for a real low
  // acknowledge. An acknowledge of an old request can still arrive if the ring
  // side never saw the request fall, and the four-cycle check covers that case.
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(acknowledge),
    .q(acknowledge_core)
  );

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_toggle_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(commit_toggle),
    .q(toggle_core)
  );

  assign copy = request && !checking && acknowledge_core;
  assign apply = checking && acknowledge_core && check_count == CHECK_LAST;

  // request is its own flop because it crosses to ring_clk. pipeline_idle
  // stays high until cfg_applied, so we test it only before raising it.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request <= 1'b0;
      checking <= 1'b0;
      check_count <= 2'd0;
    end else if (!request) begin
      if (load_wanted && pipeline_idle && !acknowledge_core) begin
        request <= 1'b1;
      end
    end else if (!checking) begin
      if (acknowledge_core) begin
        checking <= 1'b1;
        check_count <= 2'd0;
      end
    end else if (!acknowledge_core || check_count == CHECK_LAST) begin
      request <= 1'b0;
      checking <= 1'b0;
    end else begin
      check_count <= check_count + 2'd1;
    end
  end

  // A toggle change seen together with the apply keeps load_wanted up, so
  // the core loads once more rather than miss a commit.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      toggle_seen <= 1'b0;
      load_wanted <= 1'b1;
      cfg_applied <= 1'b0;
    end else begin
      toggle_seen <= toggle_core;
      if (toggle_core != toggle_seen) begin
        load_wanted <= 1'b1;
      end else if (apply) begin
        load_wanted <= 1'b0;
      end
      cfg_applied <= apply;
    end
  end

  // Holding and applied sets
  cfg_t holding;

  // committed is stable while the acknowledge is high, because the ring
  // side holds commits while it sees the request.
  cfg_store u_holding (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .load(copy),
    .d(committed),
    .q(holding)
  );

  cfg_store u_applied (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .load(apply),
    .d(holding),
    .q(cfg)
  );

  // Status, core side
  logic    status_toggle;
  logic    status_taken;
  logic    status_taken_core;
  logic    status_capture;
  status_t status_hold;

  // Resets to 1 like the acknowledge, so that after a core reset the first
  // capture waits until the ring side has taken the toggle's reset value.
  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_taken_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(status_taken),
    .q(status_taken_core)
  );

  assign status_capture = status_taken_core == status_toggle;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_toggle <= 1'b0;
    end else if (status_capture) begin
      status_toggle <= !status_toggle;
    end
  end

  cfg_register #(
    .WIDTH($bits(status_t))
  ) u_status_hold (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .load(status_capture),
    .d(status_core),
    .q(status_hold)
  );

  // Status, ring side
  logic status_toggle_ring;
  logic status_arrived;

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_status_toggle_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(status_toggle),
    .q(status_toggle_ring)
  );

  assign status_arrived = status_toggle_ring != status_taken;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_taken <= 1'b0;
    end else begin
      status_taken <= status_toggle_ring;
    end
  end

  // status_hold is stable from the toggle flip until the echo of status_taken
  // reaches the core.
  cfg_register #(
    .WIDTH($bits(status_t))
  ) u_status_ring (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .scan_en(scan_en),
    .load(status_arrived),
    .d(status_hold),
    .q(status_ring)
  );

endmodule
