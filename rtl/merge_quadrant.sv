// One partition's peak stream into its candidate list and edge table.
// Beats are queued as they arrive, paired into 14-bit words and decoded into the list (16
// entries) and the edge table (32 rows by two sides). Once the trailer is taken the quadrant
// stops reading its queue until the walk clears the tables, and pk_ready falls while the queue
// has room for fewer than four more beats. The walk takes the list from its head, one entry a
// cycle, as the entries shift down.
module merge_quadrant
  import tf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              pk_valid,
  input  logic [6:0]        pk_data,
  output logic              pk_ready,

  input  logic              shift,
  input  logic              clear,

  output logic              done,
  output logic [4:0]        list_count,
  output logic [12:0]       head,
  output logic [1:0][31:0]  edge_present,
  output logic [1:0][31:0]  edge_four,
  output logic              list_overflow,
  output logic              bank_overflow,
  output logic              ready_word,
  output logic              trailer_word
);

  localparam int DEPTH = 8;

  // Pin register
  logic       beat_valid;
  logic [6:0] beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat <= '0;
    end else begin
      beat_valid <= pk_valid;
      beat <= pk_data;
    end
  end

  // Beat queue
  logic [DEPTH-1:0][6:0] queue;
  logic [2:0] write_ptr;
  logic [2:0] read_ptr;
  logic [3:0] queue_count;
  logic       pop;
  logic       word_valid;
  logic [13:0] word;

  assign pop = queue_count != 4'd0 && !done && !trailer_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
      queue_count <= '0;
      pk_ready <= 1'b0;
    end else begin
      if (beat_valid) begin
        queue[write_ptr] <= beat;
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
      queue_count <= queue_count + 4'(beat_valid) - 4'(pop);
      // Up to four beats can follow the ones counted here, two under the partition's two-cycle
      // rule and two in the registers on the way, so four entries are kept free
      pk_ready <= queue_count + 4'(beat_valid) <= 4'(DEPTH - 4);
    end
  end

  // Word assembly, first beat carries bits 13:7
  logic       half_valid;
  logic [6:0] half_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
      half_beat <= '0;
      word_valid <= 1'b0;
      word <= '0;
    end else begin
      word_valid <= pop && half_valid;
      if (pop) begin
        half_valid <= !half_valid;
        if (half_valid) begin
          word <= {half_beat, queue[read_ptr]};
        end else begin
          half_beat <= queue[read_ptr];
        end
      end
    end
  end

  // Word decode
  logic        is_interior;
  logic        is_edge;
  logic        append;
  logic [12:0] entry;

  assign is_interior = word_valid && !word[13];
  assign is_edge = word_valid && word[13:11] == PK_EDGE;
  assign trailer_word = word_valid && word[13:11] == PK_TRAILER;
  assign ready_word = word_valid && word[13:11] == PK_READY;
  assign append = is_interior || (is_edge && word[3]);
  assign entry = is_interior ? word[12:0] : {word[10:6], {7{word[5]}}, word[4]};

  // Candidate list, each entry behind its own clock gate
  logic [15:0][12:0] list;
  logic [15:0][12:0] shifted;
  logic              list_full;

  assign list_full = list_count[4];
  assign head = list[0];
  assign shifted = {13'd0, list[15:1]};

  for (genvar k = 0; k < 16; k++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk      (clk),
      .enable   (shift || (append && !list_full && list_count[3:0] == 4'(k))),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        list[k] <= '0;
      end else if (shift) begin
        list[k] <= shifted[k];
      end else begin
        list[k] <= entry;
      end
    end
  end

  // Counts, flags and edge table
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_count <= '0;
      list_overflow <= 1'b0;
      edge_present <= '0;
      edge_four <= '0;
      bank_overflow <= 1'b0;
      done <= 1'b0;
    end else if (clear) begin
      list_count <= '0;
      list_overflow <= 1'b0;
      edge_present <= '0;
      edge_four <= '0;
      bank_overflow <= 1'b0;
      done <= 1'b0;
    end else begin
      if (append) begin
        if (list_full) begin
          list_overflow <= 1'b1;
        end else begin
          list_count <= list_count + 5'd1;
        end
      end
      if (is_edge) begin
        edge_present[word[5]][word[10:6]] <= 1'b1;
        edge_four[word[5]][word[10:6]] <= word[4];
      end
      if (trailer_word) begin
        bank_overflow <= |word[3:0];
        done <= 1'b1;
      end
    end
  end

endmodule
