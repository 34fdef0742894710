// Status word of cfg_xfer through core resets, with core_clk and ring_clk free-running
`timescale 1ns / 1ps

module status_hold_tb;

  import tf_pkg::*;
  import bench_random::*;

  localparam int WIDTH = $bits(status_t);
  localparam int MAX_FAILS = 5;

  // The bits of the status input clear up to this long before or after the core reset reaches
  // cfg_xfer, as the reset tree allows, so a load at that edge can take a mix of old bits and zeros.
  // +skew_ps=0 clears them all at once.
  real reset_skew = 0.3;

  // Run
  int unsigned seed = 1;
  int resets = 1500;
  int skew_ps;
  int fails = 0;
  bit checking = 1'b0;

  int unsigned random_state = 32'h2468_ACE1;

  function automatic int unsigned next_random();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  function automatic real uniform(input real low, input real high);
    return low + (high - low) * real'(next_random() % 100000) / 100000.0;
  endfunction

  task automatic fail(input string message);
    fails++;
    $display("STATUS_HOLD FAIL %s (%0t)", message, $realtime);
    if (fails >= MAX_FAILS) begin
      $display("status_hold: FAIL, %0d findings", fails);
      $finish;
    end
  endtask

  // Clocks
  // The seed stretches the ring period by up to 0.1% and sets its start, so that the ring edges walk
  // across the core edges at a different rate and phase in every run.
  real core_half = 3.6495;
  real ring_half = 20.0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1 + $urandom % 1000;
    end
    void'($value$plusargs("resets=%d", resets));
    if ($value$plusargs("skew_ps=%d", skew_ps)) begin
      reset_skew = real'(skew_ps) / 1000.0;
    end
    random_state = xorshift(random_state ^ (seed * 32'h9E37_79B9));
    ring_half = 20.0 * (1.0 + real'(seed % 97) * 1.0e-5);
    fork
      forever #(core_half) core_clk = !core_clk;
      begin
        #(uniform(0.0, 40.0));
        forever #(ring_half) ring_clk = !ring_clk;
      end
    join_none
  end

  // Resets as the top makes them
  logic core_pin_n = 1'b1;
  logic ring_pin_n = 1'b1;
  logic core_rst_n;
  logic ring_rst_n;
  logic status_rst_n;

  reset_sync u_core_rst_sync (
    .clk(core_clk),
    .rst_n_in(core_pin_n),
    .test_mode(1'b0),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_ring_rst_sync (
    .clk(ring_clk),
    .rst_n_in(ring_pin_n),
    .test_mode(1'b0),
    .rst_n_out(ring_rst_n)
  );

  reset_sync u_status_rst_sync (
    .clk(core_clk),
    .rst_n_in(ring_pin_n),
    .test_mode(1'b0),
    .rst_n_out(status_rst_n)
  );

  // Design
  // Connected by name, so that the same bench takes cfg_xfer with or without its status reset
  // and with either name of the commit input. Unused names stay unconnected.
  logic    scan_en = 1'b0;
  cfg_t    committed;
  logic    commit_toggle = 1'b0;
  logic    commit_flag = 1'b0;
  logic    commit_hold;
  status_t status_ring;
  logic    load_wanted;
  logic    pipeline_idle = 1'b0;
  cfg_t    cfg;
  logic    cfg_applied;
  status_t status_core;

  assign committed = cfg_default();

  cfg_xfer dut (.*);

  // Status input
  // Each value is a random word, so that a mix of two of them is almost never a value of its own.
  // Every value that the input holds for a whole cycle is recorded as one the core held.
  logic [WIDTH-1:0] count = '0;
  bit               counting = 1'b0;
  bit               held [logic [WIDTH-1:0]];

  initial held['0] = 1'b1;

  assign status_core = count;

  function automatic logic [WIDTH-1:0] random_word();
    return {next_random(), next_random()};
  endfunction

  always @(posedge core_clk) begin
    if (counting && core_rst_n === 1'b1 && next_random() % 4 == 0) begin
      logic [WIDTH-1:0] word;
      word = random_word();
      #0.1;
      if (counting) begin
        count = word;
        held[word] = 1'b1;
      end
    end
  end

  // A core reset with its status bits clearing over the skew around the reset's arrival
  task automatic core_reset_at(input realtime when, input int cycles);
    logic [WIDTH-1:0] early;
    realtime lead;
    realtime lag;
    early = random_word();
    lead = uniform(0.0, reset_skew);
    lag = uniform(0.0, reset_skew);
    if (when - lead > $realtime) begin
      #(when - lead - $realtime);
    end
    counting = 1'b0;
    count = count & ~early;
    #(lead);
    core_pin_n = 1'b0;
    #(lag);
    count = '0;
    repeat (cycles) @(posedge core_clk);
    #(uniform(0.5, 2.0 * core_half - 0.5));
    core_pin_n = 1'b1;
    @(posedge core_rst_n);
    counting = 1'b1;
  endtask

  task automatic ring_reset(input int cycles);
    @(posedge ring_clk);
    #(uniform(1.0, 2.0 * ring_half - 1.0));
    ring_pin_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #(uniform(1.0, 2.0 * ring_half - 1.0));
    ring_pin_n = 1'b1;
  endtask

  // Checks at every ring edge at which the ring side may load the word
  // The word is sampled a little after every ring edge, so that a change in the hold window of an
  // edge counts against that edge as well.
  localparam real SAMPLE_DELAY = 0.05;

  logic [WIDTH-1:0] hold_before;
  bit               hold_seen = 1'b0;
  int               loads = 0;

  always @(posedge ring_clk) begin
    bit loading;
    logic [WIDTH-1:0] hold_now;
    logic [WIDTH-1:0] copy;
    loading = checking && dut.ring_rst_n === 1'b1 && dut.status_arrived !== 1'b0;
    if (loading && dut.status_arrived !== 1'b1) begin
      fail("status_arrived is unknown at a ring edge");
    end
    #(SAMPLE_DELAY);
    hold_now = dut.status_hold;
    if (loading) begin
      loads++;
      if (hold_seen && hold_now !== hold_before) begin
        fail($sformatf("status_hold changed from %h to %h in the ring cycle before an edge that loads it",
                       hold_before, hold_now));
      end
      copy = dut.status_ring;
      if ($isunknown(copy)) begin
        fail("the ring copy took an unknown word");
      end else if (!held.exists(copy)) begin
        fail($sformatf("the ring copy took %h, which the status input never held", copy));
      end
    end
    hold_before = hold_now;
    hold_seen = 1'b1;
  end

  // Placing the resets
  localparam int AT_RING_LOAD = 0;
  localparam int AT_CORE_LOAD = 1;
  localparam int ANYWHERE = 2;
  localparam int RING = 3;

  int placed [4] = '{0, 0, 0, 0};

  // The edge after the one at which status_arrived rises is the one that loads. Most resets land
  // within a few nanoseconds of it, the rest anywhere in the ring cycle before it.
  task automatic reset_at_ring_load();
    realtime load_edge;
    forever begin
      @(posedge ring_clk);
      #0.001;
      if (dut.status_arrived === 1'b1) break;
    end
    load_edge = $realtime - 0.001 + 2.0 * ring_half;
    if (next_random() % 4 == 0) begin
      core_reset_at(load_edge - uniform(0.0, 2.0 * ring_half), 4 + int'(next_random() % 8));
    end else begin
      core_reset_at(load_edge - uniform(-0.5, 3.0), 4 + int'(next_random() % 8));
    end
  endtask

  task automatic reset_at_core_load();
    do @(negedge core_clk); while (!(dut.status_capture === 1'b1 && core_rst_n === 1'b1));
    core_reset_at($realtime + core_half + uniform(-reset_skew, reset_skew), 4 + int'(next_random() % 8));
  endtask

  initial begin
    int kind;
    #1;
    core_pin_n = 1'b0;
    ring_pin_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    #(uniform(1.0, 30.0));
    core_pin_n = 1'b1;
    ring_pin_n = 1'b1;
    @(posedge core_rst_n);
    counting = 1'b1;
    checking = 1'b1;

    for (int n = 0; n < resets; n++) begin
      repeat (20 + int'(next_random() % 200)) @(posedge core_clk);
      kind = int'(next_random() % 20);
      kind = kind < 8 ? AT_RING_LOAD : kind < 15 ? AT_CORE_LOAD : kind < 19 ? ANYWHERE : RING;
      placed[kind]++;
      case (kind)
        AT_RING_LOAD: reset_at_ring_load();
        AT_CORE_LOAD: reset_at_core_load();
        ANYWHERE: core_reset_at($realtime + uniform(0.0, 200.0), 4 + int'(next_random() % 8));
        default: ring_reset(4 + int'(next_random() % 8));
      endcase
    end

    // The ring copy must catch up with the input once the resets stop
    counting = 1'b0;
    repeat (20) @(posedge ring_clk);
    if (status_ring !== count) begin
      fail($sformatf("the ring copy reads %h 20 ring cycles after the input stopped at %h", status_ring, count));
    end
    if (loads < resets) begin
      fail($sformatf("the ring side took only %0d words over %0d resets", loads, resets));
    end
    $display("status_hold: seed %0d, %0d core resets at ring loads, %0d at core loads, %0d anywhere, %0d ring resets, %0d ring loads",
             seed, placed[AT_RING_LOAD], placed[AT_CORE_LOAD], placed[ANYWHERE], placed[RING], loads);
    if (fails == 0) begin
      $display("status_hold: PASS");
    end else begin
      $display("status_hold: FAIL, %0d findings", fails);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(100_000_000);
    fail("watchdog: the run did not finish in 100 ms of simulated time");
    $finish;
  end

endmodule
