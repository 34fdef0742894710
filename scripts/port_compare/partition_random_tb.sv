// Histogram partition alone on random traffic, with a trace of every port, one line a core cycle
`timescale 1ns / 1ps

module partition_random_tb;

  import tf_pkg::*;
  import bench_random::*;

  // Clock
  real core_half = 3.6495;
  logic core_clk = 1'b0;

  always begin
    #(core_half);
    core_clk = ~core_clk;
  end

  // Design
  logic        core_rst_n = 1'b1;
  logic [1:0]  quad_id = 2'd0;
  logic        bc_valid = 1'b0;
  logic [1:0]  bc_kind = 2'd0;
  logic [15:0] bc_data = 16'd0;
  logic        pk_valid;
  logic        pk_ready = 1'b0;
  logic [6:0]  pk_data;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = 4'd0;
  logic [3:0]  scan_out;

  hough_quadrant dut (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .quad_id   (quad_id),
    .bc_valid  (bc_valid),
    .bc_kind   (bc_kind),
    .bc_data   (bc_data),
    .pk_valid  (pk_valid),
    .pk_ready  (pk_ready),
    .pk_data   (pk_data),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Random numbers
  // The stimulus and pk_ready draw from separate generators, so that the stimulus stays the same
  // whatever order the two processes run in.
  int unsigned stimulus_state;
  int unsigned ready_state;

  function automatic int draw(input int range);
    stimulus_state = xorshift(stimulus_state);
    return int'(stimulus_state % range);
  endfunction

  // Trace
  string  trace_name = "partition.trace";
  integer trace;
  longint unsigned cycle = 0;

  always @(negedge core_clk) begin
    cycle++;
    $fstrobe(trace, "%0d %b %h %b %h %h %b %b %h %b %b %h %h", cycle, core_rst_n, quad_id, bc_valid, bc_kind,
             bc_data, pk_valid, pk_ready, pk_data, test_mode, scan_en, scan_in, scan_out);
  end

  // Peak words, counted by the kind in the first beat
  // They are counted at the rising edge, before the outputs move, so that the stimulus reads the
  // counts at the falling edge without a race.
  int  trailers = 0;
  int  readies = 0;
  int  edge_words = 0;
  int  peak_words = 0;
  bit  second_beat = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      second_beat = 1'b0;
    end else if (pk_valid === 1'b1) begin
      if (!second_beat) begin
        case (pk_data[6:4])
          PK_TRAILER: trailers++;
          PK_READY: readies++;
          PK_EDGE: edge_words++;
          default: peak_words++;
        endcase
      end
      second_beat = !second_beat;
    end
  end

  always @(negedge core_clk) begin
    ready_state = xorshift(ready_state);
    pk_ready = ready_state % 100 < 80;
    scan_in = 4'(ready_state >> 8);
  end

  // Broadcast words
  task automatic put(input logic [1:0] kind, input logic [15:0] data);
    @(negedge core_clk);
    bc_valid = 1'b1;
    bc_kind = kind;
    bc_data = data;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      bc_valid = 1'b0;
      bc_kind = 2'd0;
      bc_data = 16'd0;
    end
  endtask

  // The five items in the order of the top's broadcast unit, on consecutive cycles. The threshold
  // is mostly 2 to 4, because above 4 no bin can make a peak.
  int slope [4] = '{2, 6, 10, 14};

  task automatic configure();
    for (int k = 0; k < 4; k++) begin
      slope[k] = draw(32);
      put(BC_CONFIG, {2'b00, 2'(k), 7'd0, 5'(slope[k])});
    end
    put(BC_CONFIG, {ITEM_THRESHOLD, 9'd0, 3'(draw(4) == 0 ? draw(8) : 2 + draw(3))});
    idle(1);
  endtask

  // An event holds a few tracks and random segments in random order. A track has a segment in
  // three or four banks on one line of the histogram, placed most often near a quadrant edge so
  // that the lower and upper classes of the queues fill as well as the own class. A bank's
  // segment at azimuth a sets the bin of a + slope * (31 - 2 * row) in every row.
  int segment [$];

  task automatic send_event();
    int tracks;
    int noise;
    tracks = draw(6);
    noise = draw(8) == 0 ? 100 + draw(157) : draw(24);
    segment.delete();
    for (int t = 0; t < tracks; t++) begin
      int position;
      int row;
      position = draw(3) == 0 ? draw(4096) : 1024 * draw(4) + draw(256) - 128;
      row = draw(32);
      for (int k = 0; k < 4; k++) begin
        if (k != 0 || draw(3) != 0) begin
          segment.push_back({k[1:0], 2'b00, 12'(position - slope[k] * (31 - 2 * row) + draw(3) - 1)});
        end
      end
    end
    for (int n = 0; n < noise; n++) begin
      segment.push_back({2'(draw(4)), 2'b00, 12'(draw(4096))});
    end
    while (segment.size() > 0) begin
      int pick;
      pick = draw(segment.size());
      put(BC_SEGMENT, 16'(segment[pick]));
      segment.delete(pick);
      if (draw(4) == 0) begin
        idle(1 + draw(3));
      end
    end
    put(BC_END, 16'd0);
    idle(1);
  endtask

  int sent = 0;
  int sent_total = 0;
  int trailers_total = 0;

  task automatic reset_partition();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    sent_total += sent;
    trailers_total += trailers;
    sent = 0;
    trailers = 0;
    readies = 0;
    slope = '{2, 6, 10, 14};
    idle(4);
    core_rst_n = 1'b1;
    while (readies == 0) begin
      @(negedge core_clk);
    end
  endtask

  // Run
  int events = 60;
  int configurations = 0;

  initial begin
    int seed;
    int quad;
    int reset_at;
    seed = 1;
    quad = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("quad=%d", quad));
    void'($value$plusargs("events=%d", events));
    void'($value$plusargs("trace=%s", trace_name));
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $display("partition_random: FAIL, cannot write %s", trace_name);
      $finish;
    end
    $fdisplay(trace, "# cycle core_rst_n quad_id bc_valid bc_kind bc_data pk_valid pk_ready pk_data test_mode",
              " scan_en scan_in scan_out");
    stimulus_state = 32'h6A09_E667 ^ (32'(seed) * 32'h0101_0101) ^ (32'(quad) << 24);
    ready_state = xorshift(32'hBB67_AE85 ^ 32'(seed));
    quad_id = 2'(quad);

    // One core reset in the middle of the run, with events possibly in flight
    reset_at = events / 3 + draw(events / 3 + 1);
    reset_partition();
    for (int e = 0; e < events; e++) begin
      if (e == reset_at) begin
        idle(draw(200));
        reset_partition();
      end
      // Configuration items come only with no event in the partition, as the top sends them.
      if (draw(5) == 0) begin
        while (trailers < sent) begin
          @(negedge core_clk);
        end
        idle(8 + draw(64));
        configure();
        configurations++;
      end
      while (sent - trailers >= 2) begin
        @(negedge core_clk);
      end
      send_event();
      sent++;
    end
    while (trailers < sent) begin
      @(negedge core_clk);
    end
    idle(100);
    sent_total += sent;
    trailers_total += trailers;
    $display("partition_random: quad_id %0d, seed %0d, %0d events, %0d trailers, %0d configurations, %0d peak words, %0d edge words, %0d cycles",
             quad, seed, sent_total, trailers_total, configurations, peak_words, edge_words, cycle);
    $fclose(trace);
    $finish;
  end

  // Watchdog
  initial begin
    #(2_000_000);
    $display("partition_random: FAIL, watchdog after 2 ms with %0d of %0d trailers", trailers, sent);
    $finish;
  end

endmodule
