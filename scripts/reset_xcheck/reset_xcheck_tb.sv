// Four-state reset check of the track finder: no control output is unknown after reset
`timescale 1ns / 1ps

module reset_xcheck_tb;

  // Minimum reset lengths, in cycles of each reset's own clock
  localparam int CORE_RESET_CYCLES = 4;
  localparam int RING_RESET_CYCLES = 4;
  localparam int BANK_CLEAR_CYCLES = 256;
  localparam int READY_TIMEOUT_CYCLES = 4000;
  localparam int AFTER_READY_CYCLES = 64;

  real core_half = 3.6495;
  real ring_half = 20.0;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n;
  logic        ring_rst_n;
  logic        seg_valid;
  logic        seg_ready;
  logic [31:0] seg_data;
  logic        trk_valid;
  logic        trk_ready;
  logic [63:0] trk_data;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        test_mode;
  logic        scan_en;
  logic [4:0]  scan_in;
  logic [4:0]  scan_out;

  track_finder dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .seg_valid     (seg_valid),
    .seg_ready     (seg_ready),
    .seg_data      (seg_data),
    .trk_valid     (trk_valid),
    .trk_ready     (trk_ready),
    .trk_data      (trk_data),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks
  // The ring clock starts at a random phase, since the two clocks are asynchronous.
  real ring_phase;
  initial begin
    ring_phase = $urandom_range(0, 39999) / 1000.0;
    forever #(core_half) core_clk = ~core_clk;
  end
  initial begin
    #(ring_phase);
    forever #(ring_half) ring_clk = ~ring_clk;
  end

  // Checks on the control outputs
  // Data inputs stay unknown throughout, so that any path from them into control logic shows.
  bit checking = 1'b0;
  bit ready_seen = 1'b0;
  int failures = 0;

  initial $timeformat(-9, 3, " ns", 0);

  task automatic fail(input string text);
    failures++;
    $error("reset_xcheck: %s at %0t", text, $realtime);
  endtask

  int core_released_cycles = -1;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) core_released_cycles++;
  end

  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown(seg_ready)) fail("seg_ready is unknown");
      if ($isunknown(trk_valid)) fail("trk_valid is unknown");
      if (trk_valid !== 1'b0) fail("trk_valid rose with no event sent");
      if (seg_ready === 1'b1 && !ready_seen && core_released_cycles < BANK_CLEAR_CYCLES) begin
        fail($sformatf("seg_ready rose %0d cycles after the core reset, before the banks were cleared",
                       core_released_cycles));
      end
      if (seg_ready === 1'b1) ready_seen = 1'b1;
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      if ($isunknown(ring_out_valid)) fail("ring_out_valid is unknown");
      if (ring_out_valid !== 1'b0) fail("ring_out_valid rose with no ring byte sent");
    end
  end

  // Resets
  // Both resets are asserted together at time zero and released after exactly their minimum
  // lengths, each away from its own clock edge.
  int core_cycles;
  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    seg_valid = 1'b0;
    seg_data = 'x;
    trk_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    #1;
    checking = 1'b1;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join

    while (!ready_seen && core_released_cycles < READY_TIMEOUT_CYCLES) begin
      @(posedge core_clk);
    end
    if (!ready_seen) fail($sformatf("seg_ready still low %0d cycles after reset", READY_TIMEOUT_CYCLES));
    core_cycles = core_released_cycles;
    repeat (AFTER_READY_CYCLES) @(posedge core_clk);

    if (failures == 0) begin
      $display("reset_xcheck: PASS, seg_ready rose %0d core cycles after the core reset ended", core_cycles);
    end else begin
      $display("reset_xcheck: FAIL, %0d findings", failures);
    end
    $finish;
  end

endmodule
