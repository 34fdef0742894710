// Self-checking top-level testbench of the track finder
//
// workload: commits slope 16 on every axial superlayer, then sends 255 segments and an end word per
// event at full rate, eight axial segments per superlayer and quadrant hugging the quadrant edges, with
// random stereo segments. It prints FIGURE cycles_per_event, measured at the input over events 4 to 15,
// and fails above 512. The status registers, whose peak count saturates here, are read at the end.
//
// paced: offers one word every other cycle, 256 words an event, and fails above 512 cycles an event.
//
// backpressure: random gaps on seg_valid and a random trk_ready (from +seed) over events of every size.
//
// stall: holds trk_ready low for 3,000 cycles once three events have come out, then releases it.
// Every track of every event must come out, in order.
//
// limits: empty events, 256 segment words, 257, 300 and 520 words (the count saturates), a ninth
// segment in each bank class, an overflowing candidate list and quality-0 segments, each followed by
// ordinary events. The status registers are read back over the ring at the end.
//
// edges: link candidates exactly at the window and one unit beyond it, ties in distance, duplicate
// peaks across every quadrant edge with equal and unequal counts, lone peaks on edge bins, wrap from
// bin 511 to 0, a diagonal ridge of count-3 bins across the edge between quadrants 0 and 1, more peaks
// than slots, and eight tracks in one quadrant. The edge rule compares across the edge in scan order,
// so the ridge gives exactly one track, as one wrapped histogram would. Then edge candidates that lose
// only to row c+1 across the edge, a maximum on bin 127 with a count of 4 on bin 0 of the next row,
// and fill reads of bank 2 that forward the write-back of three cycles before.
//
// commit: commits one set while idle, then writes and commits another in mid-traffic, with random gaps
// on seg_valid and trk_ready. Every event must
// match exactly one set, the old one for a prefix of the events and the new one after. Staging
// registers, unmapped addresses and frames for other nodes are checked on the ring.
//
// core_reset: two core resets of 4 cycles in mid-traffic, each with seg_valid high from the first
// cycle after it. seg_ready must stay low through the bank clear and the load behind it, event
// numbers restart at 0, and the set committed before them stays in use. Its stereo radii and weights
// give z fits with det of 2, 3 and 5. The last four events fill every bank queue class of quadrant 0
// to exactly eight entries in both halves, with a count-4 track behind every entry of the lower and
// upper classes, then of the own class.
//
// ring_reset: a ring reset after two commits (the core must go back to the reset values), a read
// frame in the first cycle the node takes bytes, then a commit followed by a 4-cycle ring reset at
// every ring-cycle offset across the handshake, with an event sent just after a load would complete,
// and twice a ring reset while a commit waits for an event in flight. Events must match the committed
// set or the reset values, never a mix, and end on the reset values.
//
// both_resets: both resets together at their minimum lengths in mid-traffic from a committed set,
// then a commit followed by a 4-cycle core reset at every core-cycle offset across the handshake.
// Every event after a reset must match the set committed last.
//
// test_exit: test_mode and scan_en high with random scan_in for 300 cycles with both clocks at 25 MHz,
// then both resets together. Events must then match the reset values.
//
// Every run ends by checking that no word is left in flight and that every sent event came out.

`timescale 1ns / 1ps

module track_finder_tb;

  import tf_pkg::*;

  localparam int SEG_WORDS = 8192;
  localparam int EXP_WORDS = 2048;
  localparam int EVENTS = 256;
  localparam int META_WORDS = 1024;
  localparam int MAX_FAILS = 5;

  // Clocks
  real core_period = 7.299;
  real core_half = 3.6495;
  real ring_half = 20.0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always begin
    #(core_half);
    core_clk = ~core_clk;
  end

  // The ring clock starts at a phase taken from the seed, and its edges drift against core_clk
  initial begin
    int unsigned phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(5.3 + 1.7 * real'(phase_seed % 11));
    forever begin
      #(ring_half);
      ring_clk = ~ring_clk;
    end
  end

  // Design
  logic        core_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        seg_valid = 1'b0;
  logic        seg_ready;
  logic [31:0] seg_data = '0;
  logic        trk_valid;
  logic        trk_ready = 1'b0;
  logic [63:0] trk_data;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [4:0]  scan_in = '0;
  logic [4:0]  scan_out;

  track_finder dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .seg_valid(seg_valid),
    .seg_ready(seg_ready),
    .seg_data(seg_data),
    .trk_valid(trk_valid),
    .trk_ready(trk_ready),
    .trk_data(trk_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name = "workload";
  int unsigned seed = 1;
  int fails = 0;
  longint unsigned cycle = 0;
  longint unsigned ring_cycle = 0;
  bit live = 1'b0;

  always @(posedge core_clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  bit stopped = 1'b0;

  // The verdict must be the last line, so the caller waits here until the simulator stops
  task automatic stop_run();
    if (!stopped) begin
      stopped = 1'b1;
      if (fails == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d error(s) in %s", fails, test_name);
      end
      $finish;
    end
    forever #(1000);
  endtask

  task automatic fail(input string message);
    if (stopped) begin
      return;
    end
    fails++;
    $display("BENCH FAIL %s: %s (cycle %0d, %0t)", test_name, message, cycle, $realtime);
    if (fails >= MAX_FAILS) begin
      stop_run();
    end
  endtask

  // Deterministic random numbers, the same in every simulator. The two streams' processes run at the
  // same edge in an order that the simulator chooses, so each has its own generator.
  int unsigned random_state = 32'h1234_5678;
  int unsigned valid_state = 32'h2545_F491;
  int unsigned ready_state = 32'h9E37_79B9;

  function automatic int unsigned xorshift(input int unsigned state);
    int unsigned next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    return next ^ (next << 5);
  endfunction

  function automatic int unsigned next_random();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  function automatic bit valid_chance(input int percent);
    valid_state = xorshift(valid_state);
    return (valid_state % 100) < percent;
  endfunction

  function automatic bit ready_chance(input int percent);
    ready_state = xorshift(ready_state);
    return (ready_state % 100) < percent;
  endfunction

  // Vectors
  logic [31:0] seg_mem [SEG_WORDS];
  logic [63:0] exp_mem0 [EXP_WORDS];
  logic [63:0] exp_mem1 [EXP_WORDS];
  logic [31:0] meta_mem [META_WORDS];
  int event_count;
  int seg_start [EVENTS + 1];
  int exp_start [2][EVENTS];
  int exp_length [2][EVENTS];

  function automatic logic [63:0] expected_word(input int config_index, input int index);
    return config_index == 0 ? exp_mem0[index] : exp_mem1[index];
  endfunction

  task automatic load_vectors();
    string base;
    int words;
    int index;
    base = {"tests/cases/", test_name};
    void'($value$plusargs("vectors=%s", base));
    $readmemh({base, "_meta.hex"}, meta_mem);
    $readmemh({base, "_seg.hex"}, seg_mem);
    $readmemh({base, "_exp0.hex"}, exp_mem0);
    $readmemh({base, "_exp1.hex"}, exp_mem1);
    if (meta_mem[0] != TRACK_SLOTS) begin
      fail($sformatf("vectors are for %0d track slots, the design has %0d", meta_mem[0], TRACK_SLOTS));
      stop_run();
    end
    event_count = int'(meta_mem[1]);
    words = int'(meta_mem[2]);
    if (event_count == 0 || event_count > EVENTS || words > SEG_WORDS) begin
      fail("vector sizes out of range");
      stop_run();
    end

    // event boundaries from the end-of-event bits
    index = 0;
    for (int e = 0; e < event_count; e++) begin
      seg_start[e] = index;
      while (index < words && !seg_mem[index][31]) begin
        index++;
      end
      index++;
    end
    seg_start[event_count] = index;
    if (index != words) begin
      fail("segment file does not end on an end-of-event word");
      stop_run();
    end

    for (int c = 0; c < 2; c++) begin
      index = 0;
      for (int e = 0; e < event_count; e++) begin
        exp_start[c][e] = index;
        while (index < int'(meta_mem[3 + c]) && !expected_word(c, index)[63]) begin
          index++;
        end
        index++;
        exp_length[c][e] = index - exp_start[c][e];
      end
      if (index != int'(meta_mem[3 + c])) begin
        fail($sformatf("expected file %0d does not hold one trailer per event", c));
        stop_run();
      end
    end
  endtask

  // Segment stream driver
  localparam int GAP_NONE = 0;
  localparam int GAP_PACED = 1;
  localparam int GAP_RANDOM = 2;

  int send_next = 0;
  int send_stop = 0;
  int word_index = 0;
  bit in_event = 1'b0;
  bit offering = 1'b0;
  int gap_mode = GAP_NONE;
  int valid_percent = 100;
  bit paced_rest = 1'b0;
  longint unsigned first_cycle [EVENTS];
  int sent_events = 0;
  int expect_queue [$];

  always @(negedge core_clk) begin
    if (!live) begin
      seg_valid = 1'b0;
    end else if (!core_rst_n) begin
      if (seg_ready !== 1'b0) begin
        fail("seg_ready high during core reset");
      end
      seg_valid = 1'b0;
      offering = 1'b0;
      if (in_event) begin
        send_next++;
        word_index = seg_start[send_next];
        in_event = 1'b0;
      end
    end else begin
      if (in_event && seg_ready !== 1'b1) begin
        fail($sformatf("seg_ready fell inside event %0d", send_next));
      end
      if (!offering && send_next < send_stop) begin
        case (gap_mode)
          GAP_PACED: offering = !paced_rest;
          GAP_RANDOM: offering = valid_chance(valid_percent);
          default: offering = 1'b1;
        endcase
        paced_rest = 1'b0;
      end
      seg_valid = offering;
      seg_data = offering ? seg_mem[word_index] : 32'h0;
      if (offering && seg_ready === 1'b1) begin
        if (word_index == seg_start[send_next]) begin
          first_cycle[send_next] = cycle + 1;
          expect_queue.push_back(send_next);
          in_event = 1'b1;
        end
        if (seg_mem[word_index][31]) begin
          in_event = 1'b0;
          send_next++;
          sent_events++;
        end
        word_index++;
        offering = 1'b0;
        paced_rest = gap_mode == GAP_PACED;
      end
    end
  end

  // Track stream monitor
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;

  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  bit hold_ready_low = 1'b0;
  bit last_stalled = 1'b0;
  logic [63:0] last_data;
  int position = 0;
  bit [1:0] live_mask = 2'b11;
  int event_number = 0;
  int done_events = 0;
  int words_seen = 0;
  int event_mask [EVENTS];
  int pattern [$];
  int pattern_state = 0;
  int status_events = 0;
  int status_segments = 0;
  int status_peaks = 0;
  int status_overflows = 0;

  function automatic string mask_name(input int mask);
    case (mask)
      1: return "first set";
      2: return "second set";
      3: return "either set";
      default: return "no set";
    endcase
  endfunction

  task automatic advance_pattern(input int e, input int mask);
    int state;
    state = pattern_state;
    while (state < pattern.size() && !mask[pattern[state]]) begin
      state++;
    end
    if (state == pattern.size()) begin
      fail($sformatf("event %0d matches the %s out of order", e, mask_name(mask)));
    end else begin
      pattern_state = state;
    end
  endtask

  task automatic check_word(input logic [63:0] word);
    int e;
    logic [63:0] expected [2];
    if (expect_queue.size() == 0) begin
      fail($sformatf("unexpected output word %016x", word));
      return;
    end
    e = expect_queue[0];
    for (int c = 0; c < 2; c++) begin
      expected[c] = '0;
      if (position < exp_length[c][e]) begin
        expected[c] = expected_word(c, exp_start[c][e] + position);
        if (expected[c][63]) begin
          expected[c][62:47] = 16'(event_number);
        end
      end
      if (position >= exp_length[c][e] || expected[c] !== word) begin
        live_mask[c] = 1'b0;
      end
    end
    words_seen++;
    if (live_mask == 2'b00) begin
      fail($sformatf("event %0d word %0d: seen %016x, expected %016x (first set) or %016x (second set)",
                     e, position, word, expected[0], expected[1]));
      live_mask = 2'b11;
    end
    position++;
    if (word[63]) begin
      event_mask[e] = int'(live_mask);
      advance_pattern(e, int'(live_mask));
      void'(expect_queue.pop_front());
      position = 0;
      live_mask = 2'b11;
      event_number++;
      done_events++;
      status_events++;
      status_segments = status_segments + int'(word[42:35]) > 255 ? 255 : status_segments + int'(word[42:35]);
      status_peaks = status_peaks + int'(word[26:19]) > 255 ? 255 : status_peaks + int'(word[26:19]);
      if (word[34:27] != 0 && status_overflows < 255) begin
        status_overflows++;
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (!live) begin
      trk_ready = 1'b0;
      last_stalled = 1'b0;
    end else if (!core_rst_n) begin
      if (trk_valid !== 1'b0) begin
        fail("trk_valid high during core reset");
      end
      last_stalled = 1'b0;
    end else begin
      if (last_stalled && (trk_valid !== 1'b1 || trk_data !== last_data)) begin
        fail("trk_valid or trk_data changed before the word moved");
      end
      if ($isunknown(trk_valid)) begin
        fail("trk_valid unknown");
      end
      if (hold_ready_low) begin
        trk_ready = 1'b0;
      end else if (ready_mode == READY_RANDOM) begin
        trk_ready = ready_chance(ready_percent);
      end else begin
        trk_ready = 1'b1;
      end
      if (trk_valid === 1'b1 && trk_ready) begin
        check_word(trk_data);
      end
      last_stalled = trk_valid === 1'b1 && !trk_ready;
      last_data = trk_data;
    end
  end

  // Resets
  int lost_words = 0;

  task automatic forget_in_flight();
    lost_words += position;
    expect_queue.delete();
    position = 0;
    live_mask = 2'b11;
    event_number = 0;
    status_events = 0;
    status_segments = 0;
    status_peaks = 0;
    status_overflows = 0;
  endtask

  // Both resets change a quarter period after a rising edge, clear of the bench's own negedge work
  task automatic core_reset(input int cycles);
    @(posedge core_clk);
    #(core_half / 2);
    core_rst_n = 1'b0;
    forget_in_flight();
    repeat (cycles) @(posedge core_clk);
    #(core_half / 2);
    core_rst_n = 1'b1;
  endtask

  bit ring_watch = 1'b0;
  bit ring_busy = 1'b0;

  task automatic ring_reset(input int cycles);
    ring_watch = 1'b0;
    @(posedge ring_clk);
    #(ring_half / 2);
    ring_rst_n = 1'b0;
    repeat (cycles) @(posedge ring_clk);
    #(ring_half / 2);
    ring_rst_n = 1'b1;
  endtask

  // Stop the stream at the event a reset cuts, so that later events can be chosen afresh
  task automatic cut_input();
    send_stop = in_event ? send_next + 1 : send_next;
  endtask

  task automatic jump_to(input int e);
    send_next = e;
    word_index = seg_start[e];
  endtask

  // Asserted together, each released after its own minimum length
  task automatic both_resets();
    @(posedge core_clk);
    #(core_half / 2);
    ring_watch = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    forget_in_flight();
    cut_input();
    fork
      begin
        repeat (4) @(posedge core_clk);
        #(core_half / 2);
        core_rst_n = 1'b1;
      end
      begin
        #(8 * ring_half);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  // Ring frames
  always @(negedge ring_clk) begin
    if (ring_watch && !ring_busy && ring_out_valid !== 1'b0) begin
      fail("ring byte out with none sent");
    end
    if (!ring_rst_n && ring_out_valid !== 1'b0) begin
      fail("ring_out_valid high during ring reset");
    end
  end

  task automatic ring_frame(input logic [7:0] header, input logic [7:0] address, input logic [7:0] data,
                            output logic [7:0] header_out, output logic [7:0] address_out,
                            output logic [7:0] data_out);
    logic [7:0] bytes [3];
    logic [7:0] seen [3];
    bytes[0] = header;
    bytes[1] = address;
    bytes[2] = data;
    @(negedge ring_clk);
    ring_busy = 1'b1;
    for (int i = 0; i < 3; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = bytes[i];
      @(negedge ring_clk);
      if (ring_out_valid !== 1'b1) begin
        fail($sformatf("ring byte %0d of frame %02x %02x %02x did not come out one cycle later", i, header,
                       address, data));
      end
      seen[i] = ring_out_data;
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    @(negedge ring_clk);
    if (ring_out_valid !== 1'b0) begin
      fail("ring_out_valid high after the frame");
    end
    ring_busy = 1'b0;
    header_out = seen[0];
    address_out = seen[1];
    data_out = seen[2];
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] data);
    logic [7:0] header;
    logic [7:0] echo;
    logic [7:0] value;
    ring_frame(8'h40, address, data, header, echo, value);
    if (header !== 8'hC0 || echo !== address || value !== data) begin
      fail($sformatf("write %02x to %02x came back as %02x %02x %02x", data, address, header, echo, value));
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] value);
    logic [7:0] header;
    logic [7:0] echo;
    ring_frame(8'h00, address, 8'(next_random()), header, echo, value);
    if (header !== 8'h80 || echo !== address) begin
      fail($sformatf("read of %02x came back as %02x %02x %02x", address, header, echo, value));
    end
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [7:0] expected);
    logic [7:0] value;
    ring_read(address, value);
    if (value !== expected) begin
      fail($sformatf("register %02x reads %02x, expected %02x", address, value, expected));
    end
  endtask

  task automatic ring_commit();
    ring_write(8'h40, 8'h01);
  endtask

  // Ring entries of a set: kind 0 writes it, kind 1 reads it back
  task automatic apply_set(input int number);
    for (int i = 0; i < int'(meta_mem[5]); i++) begin
      logic [31:0] entry;
      entry = meta_mem[16 + i];
      if (entry[23:20] == 4'd0 && int'(entry[19:16]) == number) begin
        ring_write(entry[15:8], entry[7:0]);
      end
    end
  endtask

  task automatic check_set(input int number);
    for (int i = 0; i < int'(meta_mem[5]); i++) begin
      logic [31:0] entry;
      entry = meta_mem[16 + i];
      if (entry[23:20] == 4'd1 && int'(entry[19:16]) == number) begin
        ring_expect(entry[15:8], entry[7:0]);
      end
    end
  endtask

  // Frames for other nodes pass with the hop count decreased, and served ones pass unchanged
  task automatic ring_pass_through();
    logic [7:0] header;
    logic [7:0] echo;
    logic [7:0] value;
    ring_frame(8'h45, 8'h00, 8'h3C, header, echo, value);
    if (header !== 8'h44 || echo !== 8'h00 || value !== 8'h3C) begin
      fail($sformatf("write frame with hop 5 came back as %02x %02x %02x", header, echo, value));
    end
    ring_frame(8'h3F, 8'h10, 8'h96, header, echo, value);
    if (header !== 8'h3E || echo !== 8'h10 || value !== 8'h96) begin
      fail($sformatf("read frame with hop 63 came back as %02x %02x %02x", header, echo, value));
    end
    ring_frame(8'hC0, 8'h00, 8'h07, header, echo, value);
    if (header !== 8'hC0 || echo !== 8'h00 || value !== 8'h07) begin
      fail($sformatf("served write frame came back as %02x %02x %02x", header, echo, value));
    end
    ring_frame(8'h80, 8'h00, 8'h5A, header, echo, value);
    if (header !== 8'h80 || echo !== 8'h00 || value !== 8'h5A) begin
      fail($sformatf("served read frame came back as %02x %02x %02x", header, echo, value));
    end
  endtask

  function automatic logic [7:0] set_value(input int number, input logic [7:0] address);
    for (int i = 0; i < int'(meta_mem[5]); i++) begin
      if (meta_mem[16 + i][23:20] == 4'd1 && int'(meta_mem[16 + i][19:16]) == number
          && meta_mem[16 + i][15:8] == address) begin
        return meta_mem[16 + i][7:0];
      end
    end
    return 8'h00;
  endfunction

  // Bytes in consecutive cycles, each {valid, data}, and what came out one cycle after each
  task automatic ring_stream(input logic [8:0] items [], output logic [8:0] seen []);
    seen = new[items.size()];
    @(negedge ring_clk);
    ring_busy = 1'b1;
    for (int i = 0; i < items.size(); i++) begin
      ring_in_valid = items[i][8];
      ring_in_data = items[i][7:0];
      @(negedge ring_clk);
      seen[i] = {ring_out_valid, ring_out_valid ? ring_out_data : 8'h00};
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    @(negedge ring_clk);
    ring_busy = 1'b0;
  endtask

  task automatic ring_expect_stream(input string what, input logic [8:0] items [],
                                    input logic [8:0] expected []);
    logic [8:0] seen [];
    ring_stream(items, seen);
    for (int i = 0; i < items.size(); i++) begin
      if (seen[i] !== expected[i]) begin
        fail($sformatf("%s: byte %0d came out as %03x, expected %03x", what, i, seen[i], expected[i]));
      end
    end
  endtask

  // Back-to-back frames, and a frame cut after its address byte, which must not write
  task automatic ring_framing(input logic [7:0] threshold, input logic [7:0] radius);
    ring_expect_stream("back-to-back frames",
                       '{9'h140, 9'h100, 9'h104, 9'h100, 9'h100, 9'h1AA},
                       '{9'h1C0, 9'h100, 9'h104, 9'h180, 9'h100, 9'h104});
    ring_expect_stream("cut frame",
                       '{9'h140, 9'h110, 9'h000, 9'h100, 9'h110, 9'h155, 9'h140, 9'h100, {1'b1, threshold}},
                       '{9'h1C0, 9'h110, 9'h000, 9'h180, 9'h110, {1'b1, radius}, 9'h1C0, 9'h100,
                         {1'b1, threshold}});
  endtask

  // Called 2 us after the last trailer at the earliest, the age bound of the status copy
  task automatic check_status();
    ring_expect(8'h50, 8'(status_events));
    ring_expect(8'h51, 8'(status_events >> 8));
    ring_expect(8'h52, 8'(status_segments));
    ring_expect(8'h53, 8'(status_peaks));
    ring_expect(8'h54, 8'(status_overflows));
  endtask

  // Waiting
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_ready(input int limit);
    int waited;
    waited = 0;
    while (seg_ready !== 1'b1 && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (seg_ready !== 1'b1) begin
      fail($sformatf("seg_ready still low after %0d cycles", limit));
      stop_run();
    end
  endtask

  task automatic wait_drain(input int limit);
    int waited;
    waited = 0;
    while ((send_next < send_stop || in_event || expect_queue.size() != 0) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (expect_queue.size() != 0 || send_next < send_stop) begin
      fail($sformatf("%0d event(s) still in flight and %0d unsent after %0d cycles, next expected %0d",
                     expect_queue.size(), send_stop - send_next, limit,
                     expect_queue.size() != 0 ? expect_queue[0] : -1));
      stop_run();
    end
  endtask

  task automatic wait_event_sent(input int e);
    while (send_next <= e) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_done(input int count);
    while (done_events < count) begin
      @(negedge core_clk);
    end
  endtask

  // A load moves the committed set across at an event boundary, so give it time before traffic
  task automatic settle_load();
    repeat (60) @(negedge ring_clk);
    wait_ready(20000);
  endtask

  task automatic send(input int last);
    send_stop = last;
  endtask

  task automatic start_pattern(input int first, input int second, input int third);
    pattern.delete();
    pattern.push_back(first);
    if (second >= 0) begin
      pattern.push_back(second);
    end
    if (third >= 0) begin
      pattern.push_back(third);
    end
    pattern_state = 0;
  endtask

  task automatic expect_final(input int config_index, input string where);
    if (pattern[pattern_state] != config_index) begin
      fail($sformatf("%s: events end on set %0d, expected set %0d", where, pattern[pattern_state],
                     config_index));
    end
  endtask

  // The resets start released so that their synchronisers fill and the assertion below is a real edge.
  // Registers behind clock gates see no clock during reset, so only that edge resets them in simulation.
  task automatic start_block();
    repeat (4) @(posedge ring_clk);
    live = 1'b1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    #(core_half / 2);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    ring_watch = 1'b1;
    wait_ready(20000);
  endtask

  task automatic finish_checks();
    int expected_words;
    wait_drain(60000);
    wait_cycles(1000);
    if (trk_valid !== 1'b0) begin
      fail("trk_valid high with every event out");
    end
    if (seg_ready !== 1'b1) begin
      fail("seg_ready low with the block idle");
    end
    if (expect_queue.size() != 0) begin
      fail("events left in flight");
    end
    expected_words = 0;
    for (int e = 0; e < send_stop; e++) begin
      if (event_mask[e] != 0) begin
        expected_words += exp_length[event_mask[e] == 2 ? 1 : 0][e];
      end
    end
    if (words_seen != expected_words + lost_words) begin
      fail($sformatf("%0d words came out, the completed events hold %0d and resets cut %0d", words_seen,
                     expected_words, lost_words));
    end
    $display("%s: %0d events sent, %0d completed, %0d words checked, %0d cycles", test_name, sent_events,
             done_events, words_seen, cycle);
  endtask

  // Runs
  task automatic run_workload();
    longint unsigned span;
    int per_event;
    start_block();
    apply_set(1);
    ring_commit();
    settle_load();
    gap_mode = GAP_NONE;
    send(event_count);
    finish_checks();
    span = first_cycle[event_count - 1] - first_cycle[4];
    per_event = int'((span + 64'(event_count - 6)) / 64'(event_count - 5));
    $display("FIGURE cycles_per_event %0d", per_event);
    if (per_event > 512) begin
      fail($sformatf("%0d cycles an event at full rate, more than 512", per_event));
    end
    repeat (50) @(negedge ring_clk);
    check_status();
  endtask

  task automatic run_paced();
    longint unsigned span;
    int per_event;
    start_block();
    gap_mode = GAP_PACED;
    send(event_count);
    finish_checks();
    span = first_cycle[event_count - 1] - first_cycle[3];
    per_event = int'((span + 64'(event_count - 5)) / 64'(event_count - 4));
    $display("paced: %0d cycles an event", per_event);
    if (per_event > 512) begin
      fail($sformatf("%0d cycles an event with paced input, more than 512", per_event));
    end
  endtask

  task automatic run_backpressure();
    start_block();
    gap_mode = GAP_RANDOM;
    valid_percent = 40 + int'(next_random() % 50);
    ready_mode = READY_RANDOM;
    ready_percent = 20 + int'(next_random() % 60);
    $display("backpressure: seg_valid %0d%%, trk_ready %0d%%", valid_percent, ready_percent);
    send(event_count);
    finish_checks();
  endtask

  task automatic run_stall();
    int accepted;
    start_block();
    send(event_count);
    wait_done(3);
    hold_ready_low = 1'b1;
    accepted = sent_events;
    wait_cycles(3000);
    $display("stall: %0d events accepted during the stall", sent_events - accepted);
    hold_ready_low = 1'b0;
    finish_checks();
  endtask

  task automatic run_limits();
    start_block();
    gap_mode = GAP_RANDOM;
    valid_percent = 90;
    send(event_count);
    finish_checks();
    repeat (50) @(negedge ring_clk);
    check_status();
  endtask

  task automatic run_edges();
    start_block();
    send(event_count);
    finish_checks();
  endtask

  task automatic run_commit();
    start_block();
    apply_set(1);
    check_set(1);
    ring_commit();
    settle_load();
    start_pattern(0, 1, -1);
    gap_mode = GAP_RANDOM;
    valid_percent = 85;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    send(event_count);
    wait_event_sent(int'(meta_mem[6]));
    apply_set(2);
    ring_commit();
    check_set(2);
    ring_pass_through();
    ring_framing(set_value(2, 8'h00), set_value(2, 8'h10));
    ring_expect(8'h00, set_value(2, 8'h00));
    ring_expect(8'h10, set_value(2, 8'h10));
    finish_checks();
    expect_final(1, "commit");
    $display("commit: sets per event %s", set_sequence(0, event_count));
    repeat (50) @(negedge ring_clk);
    check_status();
  endtask

  // The load after a core reset waits for the ready words, so seg_ready cannot rise before the
  // reset stages (3), the bank clear (256), the two ready beats, the request's synchroniser (at
  // least a ring period), the acknowledge's (2), the four check cycles and the five items.
  task automatic wait_clear_after_reset();
    int low;
    int least;
    low = 0;
    least = 3 + 256 + 2 + 2 + 4 + 5 + int'($ceil(2.0 * ring_half / core_period));
    while (seg_ready !== 1'b1 && low < 20000) begin
      @(negedge core_clk);
      low++;
    end
    $display("%s: seg_ready rose %0d cycles after the core reset", test_name, low);
    if (low < least) begin
      fail($sformatf("seg_ready rose %0d cycles after a core reset, before the banks can be clear and loaded (%0d)",
                     low, least));
    end
  endtask

  task automatic run_core_reset();
    start_block();
    apply_set(1);
    ring_commit();
    settle_load();
    send(event_count);
    wait_event_sent(3);
    wait_cycles(100 + int'(next_random() % 200));
    core_reset(4);
    wait_clear_after_reset();
    wait_done(3);
    wait_cycles(int'(next_random() % 300));
    core_reset(4);
    wait_clear_after_reset();
    finish_checks();
    repeat (50) @(negedge ring_clk);
    check_status();
  endtask

  task automatic ring_reset_and_read();
    ring_reset(4);
    repeat (2) @(negedge ring_clk);
    ring_watch = 1'b1;
    ring_expect(8'h00, 8'h03);
  endtask

  // A commit frame whose output is not checked, because a reset may cut it. It returns on the
  // ring_clk edge that samples the data byte, which is where the sweeps count their offsets from.
  longint unsigned commit_edge_cycle;
  longint unsigned commit_edge_ring_cycle;

  task automatic commit_raw();
    @(negedge ring_clk);
    ring_busy = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_data = 8'h40;
    @(negedge ring_clk);
    ring_in_data = 8'h40;
    @(negedge ring_clk);
    ring_in_data = 8'h01;
    @(posedge ring_clk);
    commit_edge_cycle = cycle;
    commit_edge_ring_cycle = ring_cycle;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    @(negedge ring_clk);
    ring_busy = 1'b0;
  endtask

  // Offset -1 lands the reset before the data byte is sampled, so that the commit itself is lost
  task automatic commit_with_ring_reset(input int offset);
    ring_watch = 1'b0;
    fork
      commit_raw();
      begin
        @(negedge ring_clk);
        repeat (3 + offset) @(posedge ring_clk);
        #(ring_half / 2);
        ring_rst_n = 1'b0;
        repeat (4) @(posedge ring_clk);
        #(ring_half / 2);
        ring_rst_n = 1'b1;
      end
    join
    repeat (2) @(negedge ring_clk);
    ring_watch = 1'b1;
    ring_expect(8'h00, 8'h03);
  endtask

  // The length of a load, seen as seg_ready low after a commit while idle
  task automatic measure_load(output int core_cycles, output int ring_cycles);
    longint unsigned limit;
    commit_raw();
    limit = cycle + 5000;
    while (seg_ready === 1'b1 && cycle < limit) @(negedge core_clk);
    while (seg_ready !== 1'b1 && cycle < limit) @(negedge core_clk);
    core_cycles = int'(cycle - commit_edge_cycle);
    ring_cycles = int'(ring_cycle - commit_edge_ring_cycle);
    if (cycle >= limit) begin
      fail("a load after a commit did not finish");
    end
  endtask

  function automatic string set_sequence(input int first, input int last);
    string text;
    text = "";
    for (int e = first; e < last; e++) begin
      text = {text, event_mask[e] == 1 ? "1" : event_mask[e] == 2 ? "2" : event_mask[e] == 3 ? "*" : "-"};
    end
    return text;
  endfunction

  task automatic run_ring_reset();
    int first;
    int sweep;
    int core_window;
    int ring_window;
    int offsets;
    first = int'(meta_mem[6]);
    sweep = int'(meta_mem[8]);
    start_block();

    // two commits, then a ring reset alone
    apply_set(1);
    ring_commit();
    settle_load();
    apply_set(2);
    ring_commit();
    settle_load();
    start_pattern(0, 1, -1);
    send(first);
    wait_event_sent(first / 2);
    ring_reset_and_read();
    check_set(4);
    wait_drain(20000);
    expect_final(1, "ring reset after two commits");
    $display("ring_reset: sets per event after two commits and a ring reset %s", set_sequence(0, first));

    apply_set(3);
    measure_load(core_window, ring_window);
    ring_reset_and_read();
    settle_load();
    offsets = ring_window + 4;
    if (offsets + 3 > sweep) begin
      $display("ring_reset: note: the sweep covers %0d of %0d ring cycles of a load", sweep - 3, ring_window);
      offsets = sweep - 3;
    end
    $display("ring_reset: a load takes %0d ring cycles, ring resets at offsets -1 to %0d", ring_window,
             offsets - 1);

    // commit, then a ring reset at every offset across the handshake
    for (int offset = -1; offset < offsets; offset++) begin
      int e;
      e = first + 2 * (offset + 1);
      start_pattern(0, 1, 0);
      apply_set(3);
      jump_to(e);
      fork
        commit_with_ring_reset(offset);
        begin
          @(negedge ring_clk);
          repeat (4 + ring_window) @(posedge ring_clk);
          send(e + 1);
        end
      join
      wait_drain(20000);
      repeat (60) @(negedge ring_clk);
      send(e + 2);
      wait_drain(20000);
      expect_final(0, $sformatf("ring reset %0d cycles after a commit", offset));
    end

    // commit while an event is in flight, so that the load waits, and reset the ring meanwhile
    for (int trial = 0; trial < 2; trial++) begin
      int e;
      e = first + 2 * (offsets + 1) + 2 * trial;
      start_pattern(0, 1, 0);
      apply_set(3);
      jump_to(e);
      send(e + 1);
      wait_event_sent(e);
      wait_cycles(100 + int'(next_random() % 400));
      ring_commit();
      repeat (1 + int'(next_random() % 8)) @(negedge ring_clk);
      ring_reset_and_read();
      wait_drain(20000);
      repeat (60) @(negedge ring_clk);
      send(e + 2);
      wait_drain(20000);
      expect_final(0, "ring reset during a waiting load");
    end
    $display("ring_reset: sets per event in the sweep %s", set_sequence(first, send_stop));
    finish_checks();
  endtask

  task automatic run_both_resets();
    int first;
    int second;
    int sweep;
    int core_window;
    int ring_window;
    int offsets;
    first = int'(meta_mem[6]);
    second = int'(meta_mem[7]);
    sweep = int'(meta_mem[8]);
    start_block();

    // both resets in mid-traffic from a committed set
    apply_set(1);
    ring_commit();
    settle_load();
    send(first);
    wait_event_sent(first / 2);
    wait_cycles(int'(next_random() % 200));
    both_resets();
    repeat (3) @(negedge ring_clk);
    ring_watch = 1'b1;
    wait_drain(20000);
    jump_to(first);
    send(second);
    wait_drain(20000);

    apply_set(1);
    measure_load(core_window, ring_window);
    offsets = core_window + 6;
    if (offsets > sweep) begin
      $display("both_resets: note: the sweep covers %0d of %0d core cycles of a load", sweep, core_window);
      offsets = sweep;
    end
    $display("both_resets: a load takes %0d core cycles, core resets at offsets 0 to %0d", core_window,
             offsets - 1);

    // commit, then a core reset at every offset across the handshake
    for (int offset = 0; offset < offsets; offset++) begin
      apply_set(offset == 0 ? 1 : (offset % 2 == 1 ? 2 : 3));
      commit_raw();
      repeat (offset) @(posedge core_clk);
      core_reset(4);
      jump_to(second + offset);
      send(second + offset + 1);
      wait_drain(20000);
    end
    finish_checks();
  endtask

  task automatic run_test_exit();
    core_half = 20.0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    live = 1'b0;
    for (int i = 0; i < 300; i++) begin
      @(negedge core_clk);
      scan_in = 5'(next_random());
    end
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_half = core_period / 2.0;
    repeat (4) @(negedge core_clk);

    // The outputs carry the shifted state until the resets act, so judging starts with them
    fork
      both_resets();
      begin
        @(posedge core_clk);
        #(core_half / 2);
        live = 1'b1;
      end
    join
    repeat (3) @(negedge ring_clk);
    ring_watch = 1'b1;
    wait_ready(20000);
    ring_expect(8'h00, 8'h03);
    ring_expect(8'h18, 8'h02);
    send(event_count);
    finish_checks();
  endtask

  // Watchdog, about twice the longest run
  initial begin
    #(1_000_000);
    fail("watchdog: the run did not finish in 1 ms of simulated time");
    stop_run();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    core_half = core_period / 2.0;
    random_state = 32'h1234_5678 ^ (seed * 32'h0101_0101);
    valid_state = xorshift(valid_state ^ seed);
    ready_state = xorshift(ready_state ^ (seed << 8));
    void'(next_random());
    for (int e = 0; e < EVENTS; e++) begin
      event_mask[e] = 0;
    end
    start_pattern(0, -1, -1);
    load_vectors();
    $display("%s: %0d events, seed %0d, core_clk %0.3f ns, %0d track slots", test_name, event_count, seed,
             core_period, TRACK_SLOTS);
    case (test_name)
      "workload": run_workload();
      "paced": run_paced();
      "backpressure": run_backpressure();
      "stall": run_stall();
      "limits": run_limits();
      "edges": run_edges();
      "commit": run_commit();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "both_resets": run_both_resets();
      "test_exit": run_test_exit();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    stop_run();
  end

endmodule
