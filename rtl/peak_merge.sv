// Peak merger: four quadrant streams into the track slots.
// Each quadrant drains its beats into its own candidate list and edge table. Once all four
// trailers of an event are in and the linker is free, we walk the lists in quadrant order and
// list order, drop edge candidates that lose against the neighbouring quadrant's edge table,
// and load the slots, so the result does not depend on the order in which the trailers came.
// The walk is three stages: candidate select, edge lookup, slot assignment.
module peak_merge
  import tf_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic [3:0]      pk_valid,
  input  logic [3:0][6:0] pk_data,
  output logic [3:0]      pk_ready,
  output logic [3:0]      ready_word,
  output logic [3:0]      trailer_word,

  input  logic            linker_free,
  output logic            slot_write,
  output logic [2:0]      slot_index,
  output logic [4:0]      slot_row,
  output logic [8:0]      slot_bin,
  output logic            slot_count4,
  output logic            slots_done,
  output logic [3:0]      slots_loaded,
  output logic [3:0]      bank_overflow,
  output logic [3:0]      list_overflow,
  output logic [7:0]      unslotted,
  output logic [7:0]      edge_removed
);

  logic [3:0]              done;
  logic [3:0][4:0]         list_count;
  logic [3:0][12:0]        head;
  logic [3:0]              shift;
  logic [3:0][1:0][31:0]   edge_present;
  logic [3:0][1:0][31:0]   edge_four;
  logic                    clear;

  for (genvar q = 0; q < 4; q++) begin : g_quadrant
    merge_quadrant u_quadrant (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .pk_valid     (pk_valid[q]),
      .pk_data      (pk_data[q]),
      .pk_ready     (pk_ready[q]),
      .shift        (shift[q]),
      .clear        (clear),
      .done         (done[q]),
      .list_count   (list_count[q]),
      .head         (head[q]),
      .edge_present (edge_present[q]),
      .edge_four    (edge_four[q]),
      .list_overflow(list_overflow[q]),
      .bank_overflow(bank_overflow[q]),
      .ready_word   (ready_word[q]),
      .trailer_word (trailer_word[q])
    );
  end

  // Walk control
  logic       walking;
  logic       issuing;
  logic [1:0] walk_quad;
  logic [4:0] walk_entry;
  logic       start;
  logic       issue;
  logic       cand_valid;
  logic       fate_valid;

  assign start = !walking && !clear && (&done) && linker_free;
  assign issue = issuing && walk_entry != list_count[walk_quad];

  for (genvar q = 0; q < 4; q++) begin : g_shift
    assign shift[q] = issue && walk_quad == 2'(q);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking <= 1'b0;
      issuing <= 1'b0;
      walk_quad <= '0;
      walk_entry <= '0;
      slots_done <= 1'b0;
      clear <= 1'b0;
    end else begin
      slots_done <= 1'b0;
      clear <= 1'b0;
      if (start) begin
        walking <= 1'b1;
        issuing <= 1'b1;
        walk_quad <= '0;
        walk_entry <= '0;
      end else if (issue) begin
        walk_entry <= walk_entry + 5'd1;
      end else if (issuing) begin
        if (walk_quad == 2'd3) begin
          issuing <= 1'b0;
        end
        walk_quad <= walk_quad + 2'd1;
        walk_entry <= '0;
      end else if (walking && !cand_valid && !fate_valid) begin
        walking <= 1'b0;
        slots_done <= 1'b1;
        clear <= 1'b1;
      end
    end
  end

  // Candidate select from the head of the list
  logic [1:0] cand_quad;
  logic [4:0] cand_row;
  logic [6:0] cand_bin;
  logic       cand_count4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_quad <= '0;
      {cand_row, cand_bin, cand_count4} <= '0;
    end else begin
      cand_valid <= issue;
      cand_quad <= walk_quad;
      {cand_row, cand_bin, cand_count4} <= head[walk_quad];
    end
  end

  // Edge lookup in the neighbour's table, rows c-1 to c+1
  logic        low_edge;
  logic        high_edge;
  logic [1:0]  lower_quad;
  logic [1:0]  upper_quad;
  logic [31:0] near_present;
  logic [31:0] near_four;
  logic        present_prev;
  logic        present_same;
  logic        four_prev;
  logic        four_same;
  logic        four_next;
  logic        at_least_prev;
  logic        at_least_same;
  logic        removed;

  assign low_edge = cand_bin == 7'd0;
  assign high_edge = cand_bin == 7'd127;
  assign lower_quad = cand_quad - 2'd1;
  assign upper_quad = cand_quad + 2'd1;
  assign near_present = low_edge ? edge_present[lower_quad][1] : edge_present[upper_quad][0];
  assign near_four = low_edge ? edge_four[lower_quad][1] : edge_four[upper_quad][0];

  assign present_prev = cand_row != 5'd0 && near_present[cand_row - 5'd1];
  assign present_same = near_present[cand_row];
  assign four_prev = cand_row != 5'd0 && near_four[cand_row - 5'd1];
  assign four_same = near_four[cand_row];
  assign four_next = cand_row != 5'd31 && near_four[cand_row + 5'd1];
  assign at_least_prev = cand_count4 ? four_prev : present_prev;
  assign at_least_same = cand_count4 ? four_same : present_same;

  // A tie removes the candidate only where the neighbour comes first in scan order
  assign removed = low_edge ? (at_least_prev || at_least_same || (!cand_count4 && four_next)) :
                   (high_edge && (at_least_prev || (!cand_count4 && (four_same || four_next))));

  logic       fate_removed;
  logic [1:0] fate_quad;
  logic [4:0] fate_row;
  logic [6:0] fate_bin;
  logic       fate_count4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fate_valid <= 1'b0;
      fate_removed <= 1'b0;
      fate_quad <= '0;
      fate_row <= '0;
      fate_bin <= '0;
      fate_count4 <= 1'b0;
    end else begin
      fate_valid <= cand_valid;
      fate_removed <= removed;
      fate_quad <= cand_quad;
      fate_row <= cand_row;
      fate_bin <= cand_bin;
      fate_count4 <= cand_count4;
    end
  end

  // Slot assignment
  logic [TRACK_SLOTS-1:0] slot_four;
  logic                   have_three;
  logic [2:0]             three_index;
  logic [6:0]             unslotted_count;
  logic [6:0]             removed_count;

  always_comb begin
    have_three = 1'b0;
    three_index = '0;
    for (int j = TRACK_SLOTS - 1; j >= 0; j--) begin
      if (!slot_four[j]) begin
        have_three = 1'b1;
        three_index = 3'(j);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_write <= 1'b0;
      slot_index <= '0;
      slot_row <= '0;
      slot_bin <= '0;
      slot_count4 <= 1'b0;
      slot_four <= '0;
      slots_loaded <= '0;
      unslotted_count <= '0;
      removed_count <= '0;
    end else begin
      slot_write <= 1'b0;
      slot_row <= fate_row;
      slot_bin <= {fate_quad, fate_bin};
      slot_count4 <= fate_count4;
      if (start) begin
        slot_four <= '0;
        slots_loaded <= '0;
        unslotted_count <= '0;
        removed_count <= '0;
      end else if (fate_valid) begin
        if (fate_removed) begin
          removed_count <= removed_count + 7'd1;
        end else if (slots_loaded != 4'(TRACK_SLOTS)) begin
          slot_write <= 1'b1;
          slot_index <= slots_loaded[2:0];
          slot_four[slots_loaded[2:0]] <= fate_count4;
          slots_loaded <= slots_loaded + 4'd1;
        end else if (fate_count4 && have_three) begin
          slot_write <= 1'b1;
          slot_index <= three_index;
          slot_four[three_index] <= 1'b1;
          unslotted_count <= unslotted_count + 7'd1;
        end else begin
          unslotted_count <= unslotted_count + 7'd1;
        end
      end
    end
  end

  // At most 64 candidates an event, so the counts never reach 255
  assign unslotted = {1'b0, unslotted_count};
  assign edge_removed = {1'b0, removed_count};

endmodule
