// Fill engine of one bank: walks an event's 32 rows and sets one bin per segment and row.
// Each row takes the own group and then the neighbour group that can reach it, every group
// of up to eight segments is evaluated in one cycle, and one read-modify-write goes out per
// word that the group touches. The engine also owns the bank's port registers, so the scan's
// reads and clears and the clearing after reset pass through the same pipeline.
module fill_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [1:0]  quad,
  input  logic [4:0]  slope,
  input  logic [9:0]  reach,
  input  logic [1:0][2:0][7:0][11:0] azimuth,
  input  logic [1:0][2:0][3:0]       count,
  input  logic [1:0]  event_end,
  input  logic        release_valid,
  input  logic        release_half,
  output logic [1:0]  done,

  input  logic        clear_active,
  input  logic [7:0]  clear_addr,
  input  logic        scan_read,
  input  logic [7:0]  scan_addr,
  output logic [31:0] read_word,

  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic [31:0] rd_data,
  output logic        wr_en,
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_data
);

  // Row walk
  logic        active;
  logic        half;
  logic        walking;
  logic        neighbour;
  logic [1:0]  group_class;
  logic [4:0]  row;
  logic [11:0] offset;
  logic        load_group;
  logic        in_flight;
  logic [3:0]  pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      half <= 1'b0;
      walking <= 1'b0;
      neighbour <= 1'b0;
      group_class <= 2'd0;
      row <= 5'd0;
      offset <= 12'd0;
      done <= 2'd0;
    end else begin
      if (!active && !clear_active && event_end[half] && !done[half]) begin
        active <= 1'b1;
        walking <= 1'b1;
        neighbour <= 1'b0;
        group_class <= 2'd0;
        row <= 5'd0;
        offset <= {2'd0, reach};
      end

      // Own group, then the lower neighbour for rows 0 to 15 or the upper one for 16 to 31
      if (load_group) begin
        neighbour <= !neighbour;
        if (!neighbour) begin
          group_class <= row[4] ? 2'd2 : 2'd1;
        end else begin
          group_class <= 2'd0;
          row <= row + 5'd1;
          offset <= offset - {6'd0, slope, 1'b0};
          if (row == 5'd31) begin
            walking <= 1'b0;
          end
        end
      end

      if (active && !walking && pending == 4'd0 && !in_flight) begin
        active <= 1'b0;
        done[half] <= 1'b1;
        half <= !half;
      end

      if (release_valid) begin
        done[release_half] <= 1'b0;
      end
    end
  end

  // Group evaluation
  logic [7:0][11:0] group_azimuth;
  logic [3:0]  group_count;
  logic [7:0][11:0] position;
  logic [7:0]  hit;

  always_comb begin
    case (group_class)
      2'd0: begin
        group_azimuth = azimuth[half][0];
        group_count = count[half][0];
      end
      2'd1: begin
        group_azimuth = azimuth[half][1];
        group_count = count[half][1];
      end
      default: begin
        group_azimuth = azimuth[half][2];
        group_count = count[half][2];
      end
    endcase
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      position[i] = group_azimuth[i] + offset;
      hit[i] = walking && 4'(i) < group_count && position[i][11:10] == quad;
    end
  end

  // Group register
  logic        group_clk;
  logic [7:0][6:0] group_bin;
  logic [7:0]  group_hit;
  logic [4:0]  group_row;
  logic        group_half;

  clock_gate u_group_gate (
    .clk(clk),
    .enable(load_group),
    .scan_en(scan_en),
    .gated_clk(group_clk)
  );

  always_ff @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_bin <= '0;
      group_hit <= 8'd0;
      group_row <= 5'd0;
      group_half <= 1'b0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        group_bin[i] <= position[i][9:3];
      end
      group_hit <= hit;
      group_row <= row;
      group_half <= half;
    end
  end

  // Word issue, lowest pending word first
  logic [3:0]  touched;
  logic [3:0]  issued;
  logic [3:0]  issue_onehot;
  logic [1:0]  issue_word;
  logic        fill_issue;
  logic [31:0] issue_mask;

  always_comb begin
    touched = 4'd0;
    for (int i = 0; i < 8; i++) begin
      if (group_hit[i]) begin
        touched[group_bin[i][6:5]] = 1'b1;
      end
    end
  end

  assign pending = touched & ~issued;

  always_comb begin
    issue_word = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (pending[w]) begin
        issue_word = 2'(w);
      end
    end
  end

  assign fill_issue = pending != 4'd0 && !scan_read && !clear_active;
  assign issue_onehot = fill_issue ? 4'd1 << issue_word : 4'd0;
  assign load_group = walking && (pending & ~issue_onehot) == 4'd0;

  always_comb begin
    issue_mask = 32'd0;
    for (int i = 0; i < 8; i++) begin
      if (group_hit[i] && group_bin[i][6:5] == issue_word) begin
        issue_mask = issue_mask | (32'd1 << group_bin[i][4:0]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 4'd0;
    end else if (load_group) begin
      issued <= 4'd0;
    end else begin
      issued <= issued | issue_onehot;
    end
  end

  // Port pipeline: address, read, data, write-back
  logic        a_valid;
  logic        a_fill;
  logic [7:0]  a_addr;
  logic [31:0] a_mask;
  logic        r_valid;
  logic        r_fill;
  logic [7:0]  r_addr;
  logic [31:0] r_mask;
  logic        d_valid;
  logic        d_fill;
  logic [7:0]  d_addr;
  logic [31:0] d_mask;
  logic [2:0]  d_forward;
  logic        w_fill;
  logic        h1_fill;
  logic [7:0]  h1_addr;
  logic [31:0] h1_data;
  logic [31:0] h2_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_fill <= 1'b0;
      a_addr <= 8'd0;
      a_mask <= 32'd0;
    end else begin
      a_valid <= scan_read || fill_issue;
      a_fill <= fill_issue;
      a_addr <= scan_read ? scan_addr : {group_half, group_row, issue_word};
      a_mask <= issue_mask;
    end
  end

  assign rd_en = a_valid;
  assign rd_addr = a_addr;

  // Every fill read is compared with the three fill writes that can still be in flight when
  // the SRAM samples it, including the one written on the same edge, because a read of a
  // word being written returns no defined data. The youngest match wins.
  logic [2:0] match;

  assign match[0] = r_fill && d_fill && r_addr == d_addr;
  assign match[1] = r_fill && w_fill && r_addr == wr_addr;
  assign match[2] = r_fill && h1_fill && r_addr == h1_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_fill <= 1'b0;
      r_addr <= 8'd0;
      r_mask <= 32'd0;
      d_valid <= 1'b0;
      d_fill <= 1'b0;
      d_addr <= 8'd0;
      d_mask <= 32'd0;
      d_forward <= 3'd0;
    end else begin
      r_valid <= a_valid;
      r_fill <= a_fill;
      r_addr <= a_addr;
      r_mask <= a_mask;
      d_valid <= r_valid;
      d_fill <= r_fill;
      d_addr <= r_addr;
      d_mask <= r_mask;
      d_forward[0] <= match[0];
      d_forward[1] <= match[1] && !match[0];
      d_forward[2] <= match[2] && !match[1] && !match[0];
    end
  end

  // SRAM data register, with nothing in front of it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= 32'd0;
    end else begin
      read_word <= rd_data;
    end
  end

  // Merge and write-back
  logic [31:0] forward_word;
  logic [31:0] merged;

  assign forward_word = d_forward[0] ? wr_data : (d_forward[1] ? h1_data : h2_data);
  assign merged = (d_forward != 3'd0 ? forward_word : read_word) | d_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      w_fill <= 1'b0;
      wr_addr <= 8'd0;
      wr_data <= 32'd0;
      h1_fill <= 1'b0;
      h1_addr <= 8'd0;
      h1_data <= 32'd0;
      h2_data <= 32'd0;
    end else begin
      wr_en <= clear_active || d_valid;
      w_fill <= d_fill && !clear_active;
      wr_addr <= clear_active ? clear_addr : d_addr;
      wr_data <= d_fill && !clear_active ? merged : 32'd0;
      h1_fill <= w_fill;
      h1_addr <= wr_addr;
      h1_data <= wr_data;
      h2_data <= h1_data;
    end
  end

  assign in_flight = a_fill || r_fill || d_fill || w_fill;

endmodule
