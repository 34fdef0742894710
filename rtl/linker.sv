// Linker: every stored segment of an event against every loaded track slot.
// When the merger has loaded the slots we compute each slot's predicted azimuth per superlayer,
// then read the event's store one word a cycle without stalling. The segment fields are
// registered once and go to all slots, which each keep the closest segment per superlayer.
// At the end of the pass the results are copied into a hand-off bank, from which the slots go
// to the fitter in order, followed by the event's trailer word, while the next event is linked.
module linker
  import tf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0][4:0]  slope,
  input  logic [7:0][7:0]  window,

  output logic             free,
  input  logic             slot_write,
  input  logic [2:0]       slot_index,
  input  logic [4:0]       slot_row,
  input  logic [8:0]       slot_bin,
  input  logic             slot_count4,
  input  logic             slots_done,
  input  logic [3:0]       slots_loaded,
  input  logic [3:0]       bank_overflow,
  input  logic [3:0]       list_overflow,
  input  logic [7:0]       unslotted,
  input  logic [7:0]       edge_removed,

  output logic [1:0]       store_rd_en,
  output logic [7:0]       store_rd_addr,
  input  logic [1:0][18:0] store_fields,
  input  logic [1:0][8:0]  store_count,
  input  logic [1:0][7:0]  store_dropped,
  output logic             pass_start,
  output logic             pass_store,

  output logic             fit_valid,
  input  logic             fit_ready,
  output logic             fit_trailer,
  output logic [63:0]      fit_trailer_word,
  output logic [2:0]       fit_slot,
  output logic [11:0]      fit_phi_ref,
  output logic             fit_count4,
  output logic [7:0]       fit_mask,
  output logic [7:0][11:0] fit_y
);

  typedef enum logic [1:0] {
    IDLE,
    PREDICT,
    READ,
    DRAIN
  } state_t;

  typedef enum logic [2:0] {
    HAND_IDLE,
    HAND_SELECT,
    HAND_OFFSET,
    HAND_COMPUTE,
    HAND_OFFER,
    HAND_TRAILER
  } hand_state_t;

  localparam int PREDICT_STEPS = 8 * TRACK_SLOTS;

  state_t      state;
  hand_state_t hand_state;
  logic        drained;
  logic        hand_copy;

  assign free = state == IDLE;

  // Slots as loaded by the merger
  logic [TRACK_SLOTS-1:0][4:0] row;
  logic [TRACK_SLOTS-1:0][8:0] bin;
  logic [TRACK_SLOTS-1:0]      four;

  for (genvar j = 0; j < TRACK_SLOTS; j++) begin : g_slot_load
    logic load_clk;

    clock_gate u_load_gate (
      .clk      (clk),
      .enable   (slot_write && slot_index == 3'(j)),
      .scan_en  (scan_en),
      .gated_clk(load_clk)
    );

    always_ff @(posedge load_clk or negedge rst_n) begin
      if (!rst_n) begin
        row[j] <= '0;
        bin[j] <= '0;
        four[j] <= 1'b0;
      end else begin
        row[j] <= slot_row;
        bin[j] <= slot_bin;
        four[j] <= slot_count4;
      end
    end
  end

  // Merge counts of the event being linked
  logic [3:0] loaded_count;
  logic [3:0] event_bank_overflow;
  logic [3:0] event_list_overflow;
  logic [7:0] event_unslotted;
  logic [7:0] event_edge_removed;
  logic [7:0] event_dropped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded_count <= '0;
      event_bank_overflow <= '0;
      event_list_overflow <= '0;
      event_unslotted <= '0;
      event_edge_removed <= '0;
    end else if (slots_done) begin
      loaded_count <= slots_loaded;
      event_bank_overflow <= bank_overflow;
      event_list_overflow <= list_overflow;
      event_unslotted <= unslotted;
      event_edge_removed <= edge_removed;
    end
  end

  // Prediction pipeline: factor select, multiply, add
  logic [6:0]  predict_step;
  logic        predict_issue;
  logic        p1_valid;
  logic [2:0]  p1_slot;
  logic [5:0]  p1_factor;
  logic [4:0]  p1_slope;
  logic [11:0] p1_phi;
  logic        p2_valid;
  logic [2:0]  p2_slot;
  logic [10:0] p2_offset;
  logic [11:0] p2_phi;
  logic [11:0] pred_value;
  logic [2:0]  step_slot;
  logic [4:0]  step_row;
  logic [8:0]  step_bin;
  logic        begin_pass;

  assign predict_issue = state == PREDICT && predict_step != 7'(PREDICT_STEPS);
  assign step_slot = predict_step[5:3];
  assign begin_pass = state == PREDICT && !predict_issue && !p1_valid && !p2_valid;
  assign pred_value = p2_phi + {p2_offset[10], p2_offset};

  // Selects by slot index read zero past the last slot
  always_comb begin
    step_row = '0;
    step_bin = '0;
    for (int j = 0; j < TRACK_SLOTS; j++) begin
      if (step_slot == 3'(j)) begin
        step_row = row[j];
        step_bin = bin[j];
      end
    end
  end

  // The factor 2c - 31 is the row with its top bit inverted and a 1 appended, as signed 6 bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p1_slot <= '0;
      p1_factor <= '0;
      p1_slope <= '0;
      p1_phi <= '0;
      p2_valid <= 1'b0;
      p2_slot <= '0;
      p2_offset <= '0;
      p2_phi <= '0;
    end else begin
      p1_valid <= predict_issue;
      p1_slot <= step_slot;
      p1_factor <= {!step_row[4], step_row[3:0], 1'b1};
      p1_slope <= slope[predict_step[2:0]];
      p1_phi <= {step_bin, 3'b100};
      p2_valid <= p1_valid;
      p2_slot <= p1_slot;
      p2_offset <= {{5{p1_factor[5]}}, p1_factor} * {6'd0, p1_slope};
      p2_phi <= p1_phi;
    end
  end

  // Pass control
  logic [7:0] last_addr;
  logic       sram_valid;
  logic       capture_valid;

  // An event without stored segments reaches DRAIN together with the slot clear, so the copy
  // waits for pass_start to fall to avoid taking the previous event's links.
  assign hand_copy = state == DRAIN && drained && !pass_start && hand_state == HAND_IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      predict_step <= '0;
      store_rd_en <= '0;
      store_rd_addr <= '0;
      last_addr <= '0;
      event_dropped <= '0;
      pass_start <= 1'b0;
      pass_store <= 1'b0;
    end else begin
      pass_start <= 1'b0;
      if (predict_issue) begin
        predict_step <= predict_step + 7'd1;
      end
      case (state)
        IDLE: begin
          if (slots_done) begin
            predict_step <= '0;
            state <= PREDICT;
          end
        end
        PREDICT: begin
          if (begin_pass) begin
            pass_start <= 1'b1;
            store_rd_en[pass_store] <= store_count[pass_store] != 9'd0;
            store_rd_addr <= '0;
            last_addr <= 8'(store_count[pass_store] - 9'd1);
            event_dropped <= store_dropped[pass_store];
            state <= store_count[pass_store] != 9'd0 ? READ : DRAIN;
          end
        end
        READ: begin
          if (store_rd_addr == last_addr) begin
            store_rd_en <= '0;
            state <= DRAIN;
          end else begin
            store_rd_addr <= store_rd_addr + 8'd1;
          end
        end
        DRAIN: begin
          if (hand_copy) begin
            pass_store <= !pass_store;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Segment fields, registered once for all slots
  logic [1:0][18:0] capture;
  logic [18:0]      selected;
  logic             field_valid;
  logic [2:0]       field_layer;
  logic [11:0]      field_azimuth;
  logic [7:0]       field_window;
  logic             compare_valid;
  logic [2:0]       compare_layer;
  logic [7:0]       compare_window;
  logic             keep_valid;
  logic [2:0]       keep_layer;
  logic [7:0]       keep_layer_hot;

  assign selected = capture[pass_store];
  assign drained = !sram_valid && !capture_valid && !field_valid && !compare_valid && !keep_valid;

  // No logic between the store outputs and the capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_valid <= 1'b0;
      capture_valid <= 1'b0;
      capture <= '0;
    end else begin
      sram_valid <= |store_rd_en;
      capture_valid <= sram_valid;
      capture <= store_fields;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_valid <= 1'b0;
      field_layer <= '0;
      field_azimuth <= '0;
      field_window <= '0;
      compare_valid <= 1'b0;
      compare_layer <= '0;
      compare_window <= '0;
      keep_valid <= 1'b0;
      keep_layer <= '0;
      keep_layer_hot <= '0;
    end else begin
      field_valid <= capture_valid && selected[3:0] != 4'd0;
      field_layer <= selected[18:16];
      field_azimuth <= selected[15:4];
      field_window <= window[selected[18:16]];
      compare_valid <= field_valid;
      compare_layer <= field_layer;
      compare_window <= field_window;
      keep_valid <= compare_valid;
      keep_layer <= compare_layer;
      keep_layer_hot <= 8'b1 << compare_layer;
    end
  end

  // Slots
  logic [TRACK_SLOTS-1:0][7:0][7:0] best_distance;
  logic [TRACK_SLOTS-1:0][7:0]      best_negative;
  logic [TRACK_SLOTS-1:0][7:0]      linked;

  for (genvar j = 0; j < TRACK_SLOTS; j++) begin : g_slot
    linker_slot u_slot (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .pred_write    (p2_valid && p2_slot == 3'(j)),
      .pred_value    (pred_value),
      .loaded        (4'(j) < loaded_count),
      .clear         (pass_start),
      .capture_layer (selected[18:16]),
      .field_azimuth (field_azimuth),
      .compare_valid (compare_valid),
      .compare_window(compare_window),
      .keep_layer    (keep_layer),
      .keep_layer_hot(keep_layer_hot),
      .best_distance (best_distance[j]),
      .best_negative (best_negative[j]),
      .linked        (linked[j])
    );
  end

  // Hand-off bank, loaded once an event behind its own clock gate
  logic                             bank_clk;
  logic [TRACK_SLOTS-1:0][4:0]      bank_row;
  logic [TRACK_SLOTS-1:0][8:0]      bank_bin;
  logic [TRACK_SLOTS-1:0]           bank_four;
  logic [TRACK_SLOTS-1:0][7:0]      bank_mask;
  logic [TRACK_SLOTS-1:0][7:0][7:0] bank_distance;
  logic [TRACK_SLOTS-1:0][7:0]      bank_negative;
  logic [3:0]                       bank_loaded;
  logic [3:0]                       bank_bank_overflow;
  logic [3:0]                       bank_list_overflow;
  logic [7:0]                       bank_unslotted;
  logic [7:0]                       bank_edge_removed;
  logic [7:0]                       bank_dropped;

  clock_gate u_bank_gate (
    .clk      (clk),
    .enable   (hand_copy),
    .scan_en  (scan_en),
    .gated_clk(bank_clk)
  );

  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_row <= '0;
      bank_bin <= '0;
      bank_four <= '0;
      bank_mask <= '0;
      bank_distance <= '0;
      bank_negative <= '0;
      bank_loaded <= '0;
      bank_bank_overflow <= '0;
      bank_list_overflow <= '0;
      bank_unslotted <= '0;
      bank_edge_removed <= '0;
      bank_dropped <= '0;
    end else begin
      bank_row <= row;
      bank_bin <= bin;
      bank_four <= four;
      bank_mask <= linked;
      bank_distance <= best_distance;
      bank_negative <= best_negative;
      bank_loaded <= loaded_count;
      bank_bank_overflow <= event_bank_overflow;
      bank_list_overflow <= event_list_overflow;
      bank_unslotted <= event_unslotted;
      bank_edge_removed <= event_edge_removed;
      bank_dropped <= event_dropped;
    end
  end

  // Hand-off: select a slot, form offsets and deviations, add, offer
  logic [2:0]       hand_slot;
  logic             last_slot;
  logic [15:0]      event_number;
  logic [4:0]       hand_row;
  logic [8:0]       hand_bin;
  logic             hand_four;
  logic [7:0]       hand_mask;
  logic [7:0][7:0]  hand_distance;
  logic [7:0]       hand_negative;
  logic [5:0]       hand_factor;
  logic [3:0][10:0] hand_offset;
  logic [7:0][8:0]  hand_deviation;
  logic [7:0][11:0] y;

  assign last_slot = 4'(hand_slot) + 4'd1 == bank_loaded;

  logic [4:0]       hand_row_next;
  logic [8:0]       hand_bin_next;
  logic             hand_four_next;
  logic [7:0]       hand_mask_next;
  logic [7:0][7:0]  hand_distance_next;
  logic [7:0]       hand_negative_next;

  always_comb begin
    hand_row_next = '0;
    hand_bin_next = '0;
    hand_four_next = 1'b0;
    hand_mask_next = '0;
    hand_distance_next = '0;
    hand_negative_next = '0;
    for (int j = 0; j < TRACK_SLOTS; j++) begin
      if (hand_slot == 3'(j)) begin
        hand_row_next = bank_row[j];
        hand_bin_next = bank_bin[j];
        hand_four_next = bank_four[j];
        hand_mask_next = bank_mask[j];
        hand_distance_next = bank_distance[j];
        hand_negative_next = bank_negative[j];
      end
    end
  end

  assign hand_factor = {!hand_row[4], hand_row[3:0], 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hand_state <= HAND_IDLE;
      hand_slot <= '0;
      event_number <= '0;
    end else begin
      case (hand_state)
        HAND_SELECT: begin
          hand_state <= HAND_OFFSET;
        end
        HAND_OFFSET: begin
          hand_state <= HAND_COMPUTE;
        end
        HAND_COMPUTE: begin
          hand_state <= HAND_OFFER;
        end
        HAND_OFFER: begin
          if (fit_ready) begin
            hand_slot <= hand_slot + 3'd1;
            hand_state <= last_slot ? HAND_TRAILER : HAND_SELECT;
          end
        end
        HAND_TRAILER: begin
          if (fit_ready) begin
            event_number <= event_number + 16'd1;
            hand_state <= HAND_IDLE;
          end
        end
        default: begin
          if (hand_copy) begin
            hand_slot <= '0;
            hand_state <= loaded_count == 4'd0 ? HAND_TRAILER : HAND_SELECT;
          end
        end
      endcase
    end
  end

  // Hand-off registers, each behind a gate on its own step
  logic select_clk;
  logic offset_clk;
  logic record_clk;

  clock_gate u_select_gate (
    .clk      (clk),
    .enable   (hand_state == HAND_SELECT),
    .scan_en  (scan_en),
    .gated_clk(select_clk)
  );

  clock_gate u_offset_gate (
    .clk      (clk),
    .enable   (hand_state == HAND_OFFSET),
    .scan_en  (scan_en),
    .gated_clk(offset_clk)
  );

  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      hand_row <= '0;
      hand_bin <= '0;
      hand_four <= 1'b0;
      hand_mask <= '0;
      hand_distance <= '0;
      hand_negative <= '0;
    end else begin
      hand_row <= hand_row_next;
      hand_bin <= hand_bin_next;
      hand_four <= hand_four_next;
      hand_mask <= hand_mask_next;
      hand_distance <= hand_distance_next;
      hand_negative <= hand_negative_next;
    end
  end

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      hand_offset <= '0;
      hand_deviation <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        hand_offset[k] <= {{5{hand_factor[5]}}, hand_factor} * {6'd0, slope[2 * k]};
      end
      for (int i = 0; i < 8; i++) begin
        hand_deviation[i] <= hand_negative[i] ? -{1'b0, hand_distance[i]} : {1'b0, hand_distance[i]};
      end
    end
  end

  // y is off + d on axial superlayers and d alone on stereo ones
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (i % 2 == 0) begin
        y[i] = {hand_offset[i / 2][10], hand_offset[i / 2]} +
               {{3{hand_deviation[i][8]}}, hand_deviation[i]};
      end else begin
        y[i] = {{3{hand_deviation[i][8]}}, hand_deviation[i]};
      end
    end
  end

  // Fitter record
  clock_gate u_record_gate (
    .clk      (clk),
    .enable   (hand_state == HAND_COMPUTE),
    .scan_en  (scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_slot <= '0;
      fit_phi_ref <= '0;
      fit_count4 <= 1'b0;
      fit_mask <= '0;
      fit_y <= '0;
    end else begin
      fit_slot <= hand_slot;
      fit_phi_ref <= {hand_bin, 3'b100};
      fit_count4 <= hand_four;
      fit_mask <= hand_mask;
      fit_y <= y;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_valid <= 1'b0;
      fit_trailer <= 1'b0;
    end else if (hand_state == HAND_COMPUTE) begin
      fit_valid <= 1'b1;
      fit_trailer <= 1'b0;
    end else if ((hand_state == HAND_OFFER && fit_ready && last_slot) ||
                 (hand_state == HAND_IDLE && hand_copy && loaded_count == 4'd0)) begin
      fit_valid <= 1'b1;
      fit_trailer <= 1'b1;
    end else if (fit_ready) begin
      fit_valid <= 1'b0;
    end
  end

  // Trailer word
  assign fit_trailer_word = {1'b1, event_number, bank_loaded, bank_dropped, bank_bank_overflow,
                             bank_list_overflow, bank_unslotted, bank_edge_removed, 11'd0};

endmodule
