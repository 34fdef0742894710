// Peak scan of one histogram half, once all four fills of its event have written back.
// Every word address is read in the four banks at once and cleared three cycles later, the
// bins are counted into levels (three or more, four), and a window of the previous two rows
// gives each word its eight neighbours for the local-maximum rule. Peak and edge words leave
// one a cycle in row and bin order, and the trailer follows the half's last clear.
module peak_scan
  import tf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0][1:0]  fill_done,
  input  logic [3:0][31:0] bank_word,
  input  logic        allow_three,
  input  logic        allow_four,
  input  logic [1:0][3:0] overflow,

  output logic        scan_read,
  output logic [7:0]  scan_addr,

  input  logic        tx_ready,
  output logic        tx_push,
  output logic [13:0] tx_word,

  output logic        release_valid,
  output logic        release_half
);

  // Steps 128 to 132 read nothing and only push the last row through the window.
  localparam logic [7:0] STEPS = 8'd133;
  localparam logic [2:0] SKID_DEPTH = 3'd5;

  // Issue
  logic       active;
  logic       half;
  logic [7:0] step;
  logic [2:0] credits;
  logic       issue;
  logic       shift;
  logic       finish;

  assign issue = active && step != STEPS && credits != SKID_DEPTH;
  assign scan_read = issue && !step[7];
  assign scan_addr = {half, step[6:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      half <= 1'b0;
      step <= 8'd0;
      credits <= 3'd0;
    end else begin
      if (!active && fill_done[0][half] && fill_done[1][half] && fill_done[2][half] && fill_done[3][half]) begin
        active <= 1'b1;
        step <= 8'd0;
      end else if (issue) begin
        step <= step + 8'd1;
      end

      if (issue && !shift) begin
        credits <= credits + 3'd1;
      end else if (!issue && shift) begin
        credits <= credits - 3'd1;
      end

      if (finish) begin
        active <= 1'b0;
        half <= !half;
      end
    end
  end

  // The bank data reaches the fill engines' data registers three cycles after the issue, and
  // that pipeline cannot stop, so every issue holds a credit for a skid entry.
  logic [2:0] issue_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_delay <= 3'd0;
    end else begin
      issue_delay <= {issue_delay[1:0], issue};
    end
  end

  // Bit count
  logic [31:0][1:0] level;

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      level[j][1] = bank_word[0][j] && bank_word[1][j] && bank_word[2][j] && bank_word[3][j];
      level[j][0] = (bank_word[0][j] && bank_word[1][j] && (bank_word[2][j] || bank_word[3][j]))
                 || (bank_word[2][j] && bank_word[3][j] && (bank_word[0][j] || bank_word[1][j]));
    end
  end

  // Skid
  logic [2:0] skid_write;
  logic [2:0] skid_read;
  logic [2:0] skid_fill;
  logic [SKID_DEPTH-1:0][31:0][1:0] skid;
  logic [31:0][1:0] skid_head;

  for (genvar e = 0; e < SKID_DEPTH; e++) begin : g_skid
    logic entry_clk;
    logic [31:0][1:0] value;

    clock_gate u_gate (
      .clk(clk),
      .enable(issue_delay[2] && skid_write == 3'(e)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= level;
      end
    end

    assign skid[e] = value;
  end

  always_comb begin
    case (skid_read)
      3'd0: skid_head = skid[0];
      3'd1: skid_head = skid[1];
      3'd2: skid_head = skid[2];
      3'd3: skid_head = skid[3];
      default: skid_head = skid[4];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_write <= 3'd0;
      skid_read <= 3'd0;
      skid_fill <= 3'd0;
    end else begin
      if (issue_delay[2]) begin
        skid_write <= skid_write == SKID_DEPTH - 3'd1 ? 3'd0 : skid_write + 3'd1;
      end
      if (shift) begin
        skid_read <= skid_read == SKID_DEPTH - 3'd1 ? 3'd0 : skid_read + 3'd1;
      end
      if (issue_delay[2] && !shift) begin
        skid_fill <= skid_fill + 3'd1;
      end else if (!issue_delay[2] && shift) begin
        skid_fill <= skid_fill - 3'd1;
      end
    end
  end

  // Row window: window[i] holds the word read i steps before window[0], so window[5] is the
  // centre, window[1] and window[9] are the rows below and above it.
  logic        window_valid;
  logic        flags_load;
  logic [7:0]  shifts;
  logic [6:0]  centre;
  logic [9:0][31:0][1:0] window;
  logic [1:0]  window_corner;

  assign shift = skid_fill != 3'd0 && (!window_valid || flags_load);

  for (genvar i = 0; i < 10; i++) begin : g_window
    logic word_clk;
    logic [31:0][1:0] value;
    logic [31:0][1:0] next;

    clock_gate u_gate (
      .clk(clk),
      .enable(shift),
      .scan_en(scan_en),
      .gated_clk(word_clk)
    );

    if (i == 0) begin : g_first
      assign next = skid_head;
    end else begin : g_next
      assign next = window[i - 1];
    end

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= next;
      end
    end

    assign window[i] = value;

    if (i == 9) begin : g_corner
      always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
          window_corner <= 2'd0;
        end else begin
          window_corner <= value[31];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      shifts <= 8'd0;
      centre <= 7'd0;
    end else begin
      if (shift) begin
        shifts <= shifts + 8'd1;
        centre <= 7'(shifts - 8'd5);
        window_valid <= shifts >= 8'd5;
      end else if (flags_load) begin
        window_valid <= 1'b0;
      end
      if (finish) begin
        shifts <= 8'd0;
      end
    end
  end

  // Neighbour compare, with bins outside the quadrant and rows outside 0 to 31 at level 0
  logic [4:0] centre_row;
  logic [1:0] centre_word;
  logic       has_above;
  logic       has_below;
  logic       has_left;
  logic       has_right;
  logic [33:0][1:0] above;
  logic [33:0][1:0] middle;
  logic [33:0][1:0] below;
  logic [31:0] local_max;
  logic        qualified_first;
  logic        qualified_last;
  logic [31:0] flag;
  logic [31:0] four;
  logic        edge_max;

  assign centre_row = centre[6:2];
  assign centre_word = centre[1:0];
  assign has_above = centre_row != 5'd0;
  assign has_below = centre_row != 5'd31;
  assign has_left = centre_word != 2'd0;
  assign has_right = centre_word != 2'd3;

  always_comb begin
    above[0] = has_above && has_left ? window_corner : 2'd0;
    middle[0] = has_left ? window[6][31] : 2'd0;
    below[0] = has_below && has_left ? window[2][31] : 2'd0;
    for (int j = 0; j < 32; j++) begin
      above[j + 1] = has_above ? window[9][j] : 2'd0;
      middle[j + 1] = window[5][j];
      below[j + 1] = has_below ? window[1][j] : 2'd0;
    end
    above[33] = has_above && has_right ? window[8][0] : 2'd0;
    middle[33] = has_right ? window[4][0] : 2'd0;
    below[33] = has_below && has_right ? window[0][0] : 2'd0;
  end

  // For a centre of three or four, a neighbour below three behaves like zero, so the two
  // level bits decide the rule exactly. Neighbours before the centre in scan order must be
  // lower, the ones after it no higher.
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      logic before_three;
      logic before_four;
      logic after_four;
      before_three = above[j][0] || above[j + 1][0] || above[j + 2][0] || middle[j][0];
      before_four = above[j][1] || above[j + 1][1] || above[j + 2][1] || middle[j][1];
      after_four = middle[j + 2][1] || below[j][1] || below[j + 1][1] || below[j + 2][1];
      four[j] = middle[j + 1][1];
      local_max[j] = (four[j] && allow_four && !before_four)
                  || (middle[j + 1][0] && !four[j] && allow_three && !before_three && !after_four);
    end
    qualified_first = (four[0] && allow_four) || (middle[1][0] && !four[0] && allow_three);
    qualified_last = (four[31] && allow_four) || (middle[32][0] && !four[31] && allow_three);
    flag = local_max;
    if (centre_word == 2'd0) begin
      flag[0] = qualified_first;
    end
    if (centre_word == 2'd3) begin
      flag[31] = qualified_last;
    end
    edge_max = centre_word == 2'd0 ? local_max[0] : local_max[31];
  end

  // Peak encode
  logic        flags_clk;
  logic [31:0] flags_hit;
  logic [31:0] flags_four;
  logic        flags_edge_max;
  logic [4:0]  flags_row;
  logic [1:0]  flags_word;
  logic        flags_last;
  logic        flags_busy;
  logic [31:0] lowest;
  logic [4:0]  lowest_bin;
  logic        lowest_four;
  logic        lowest_edge;

  assign flags_busy = flags_hit != 32'd0 || flags_last;
  assign flags_load = window_valid && !flags_busy;

  clock_gate u_flags_gate (
    .clk(clk),
    .enable(flags_load),
    .scan_en(scan_en),
    .gated_clk(flags_clk)
  );

  always_ff @(posedge flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_four <= 32'd0;
      flags_edge_max <= 1'b0;
      flags_row <= 5'd0;
      flags_word <= 2'd0;
    end else begin
      flags_four <= four;
      flags_edge_max <= edge_max;
      flags_row <= centre_row;
      flags_word <= centre_word;
    end
  end

  always_comb begin
    lowest = 32'd0;
    lowest_bin = 5'd0;
    for (int j = 31; j >= 0; j--) begin
      if (flags_hit[j]) begin
        lowest = 32'd1 << j;
        lowest_bin = 5'(j);
      end
    end
  end

  assign lowest_four = (lowest & flags_four) != 32'd0;
  assign lowest_edge = (flags_word == 2'd0 && lowest[0]) || (flags_word == 2'd3 && lowest[31]);

  always_comb begin
    if (flags_hit == 32'd0) begin
      tx_word = {PK_TRAILER, 7'd0, overflow[half]};
    end else if (lowest_edge) begin
      tx_word = {PK_EDGE, flags_row, flags_word == 2'd3, lowest_four, flags_edge_max, 3'd0};
    end else begin
      tx_word = {1'b0, flags_row, flags_word, lowest_bin, lowest_four};
    end
  end

  assign tx_push = tx_ready && flags_busy;
  assign finish = tx_push && flags_hit == 32'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_hit <= 32'd0;
      flags_last <= 1'b0;
    end else if (flags_load) begin
      flags_hit <= flag;
      flags_last <= centre == 7'd127;
    end else if (tx_push) begin
      flags_hit <= flags_hit & ~lowest;
      if (flags_hit == 32'd0) begin
        flags_last <= 1'b0;
      end
    end
  end

  // Half release, after the trailer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_half <= 1'b0;
    end else begin
      release_valid <= finish;
      release_half <= half;
    end
  end

endmodule
