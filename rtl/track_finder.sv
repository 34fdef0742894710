// Drift-chamber track finder: four histogram partitions, merge, link, fit
module track_finder
  import tf_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        seg_valid,
  output logic        seg_ready,
  input  logic [31:0] seg_data,

  output logic        trk_valid,
  input  logic        trk_ready,
  output logic [63:0] trk_data,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

  // Resets
  logic core_rst_n_sync;
  logic ring_rst_n_sync;

  reset_sync #(
    .STAGES(2)
  ) u_core_rst_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n_sync)
  );

  reset_sync #(
    .STAGES(2)
  ) u_ring_rst_sync (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_rst_n_sync)
  );

  // Register ring and configuration transfer
  cfg_t    committed;
  cfg_t    cfg;
  status_t status_core;
  status_t status_ring;
  logic    commit_toggle;
  logic    commit_hold;
  logic    load_wanted;
  logic    pipeline_idle;
  logic    cfg_applied;

  ring_node u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n_sync),
    .scan_en       (scan_en),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .committed     (committed),
    .commit_toggle (commit_toggle),
    .commit_hold   (commit_hold),
    .status        (status_ring)
  );

  cfg_xfer u_cfg_xfer (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n_sync),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n_sync),
    .scan_en      (scan_en),
    .committed    (committed),
    .commit_toggle(commit_toggle),
    .commit_hold  (commit_hold),
    .status_ring  (status_ring),
    .load_wanted  (load_wanted),
    .pipeline_idle(pipeline_idle),
    .cfg          (cfg),
    .cfg_applied  (cfg_applied),
    .status_core  (status_core)
  );

  // Segment input and stores
  logic [1:0]       store_wr_en;
  logic [7:0]       store_wr_addr;
  logic [31:0]      store_wr_data;
  logic [1:0]       store_rd_en;
  logic [7:0]       store_rd_addr;
  // Crossing angle and reserved bits are stored for readout but not linked
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][31:0] store_rd_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][18:0] store_fields;
  logic [1:0][8:0]  store_count;
  logic [1:0][7:0]  store_dropped;
  logic             seg_bc_valid;
  logic             seg_bc_end;
  logic [1:0]       seg_bc_bank;
  logic [11:0]      seg_bc_azimuth;

  seg_input u_seg_input (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .seg_valid    (seg_valid),
    .seg_ready    (seg_ready),
    .seg_data     (seg_data),
    .store_wr_en  (store_wr_en),
    .store_wr_addr(store_wr_addr),
    .store_wr_data(store_wr_data),
    .store_count  (store_count),
    .store_dropped(store_dropped),
    .bc_valid     (seg_bc_valid),
    .bc_end       (seg_bc_end),
    .bc_bank      (seg_bc_bank),
    .bc_azimuth   (seg_bc_azimuth)
  );

  sram_2p_256x32 u_store0 (
    .clk    (core_clk),
    .rd_en  (store_rd_en[0]),
    .rd_addr(store_rd_addr),
    .rd_data(store_rd_data[0]),
    .wr_en  (store_wr_en[0]),
    .wr_addr(store_wr_addr),
    .wr_data(store_wr_data)
  );

  sram_2p_256x32 u_store1 (
    .clk    (core_clk),
    .rd_en  (store_rd_en[1]),
    .rd_addr(store_rd_addr),
    .rd_data(store_rd_data[1]),
    .wr_en  (store_wr_en[1]),
    .wr_addr(store_wr_addr),
    .wr_data(store_wr_data)
  );

  // Superlayer, azimuth and quality
  for (genvar s = 0; s < 2; s++) begin : g_store_fields
    assign store_fields[s] = {store_rd_data[s][30:16], store_rd_data[s][7:4]};
  end

  // Broadcast
  logic        bc_valid;
  logic [1:0]  bc_kind;
  logic [15:0] bc_data;
  logic        config_start;
  logic        config_busy;

  bcast u_bcast (
    .clk         (core_clk),
    .rst_n       (core_rst_n_sync),
    .threshold   (cfg.threshold),
    .bank_slope  ({cfg.slope[6], cfg.slope[4], cfg.slope[2], cfg.slope[0]}),
    .seg_valid   (seg_bc_valid),
    .seg_end     (seg_bc_end),
    .seg_bank    (seg_bc_bank),
    .seg_azimuth (seg_bc_azimuth),
    .config_start(config_start),
    .config_busy (config_busy),
    .bc_valid    (bc_valid),
    .bc_kind     (bc_kind),
    .bc_data     (bc_data)
  );

  // Partitions, chained for scan in the order NE, NW, SW, SE
  logic [3:0]      pk_valid;
  logic [3:0]      pk_ready;
  logic [3:0][6:0] pk_data;
  logic [3:0]      scan_quad01;
  logic [3:0]      scan_quad12;
  logic [3:0]      scan_quad23;

  hough_quadrant u_quad0 (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n_sync),
    .quad_id   (2'd0),
    .bc_valid  (bc_valid),
    .bc_kind   (bc_kind),
    .bc_data   (bc_data),
    .pk_valid  (pk_valid[0]),
    .pk_ready  (pk_ready[0]),
    .pk_data   (pk_data[0]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_quad01)
  );

  hough_quadrant u_quad1 (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n_sync),
    .quad_id   (2'd1),
    .bc_valid  (bc_valid),
    .bc_kind   (bc_kind),
    .bc_data   (bc_data),
    .pk_valid  (pk_valid[1]),
    .pk_ready  (pk_ready[1]),
    .pk_data   (pk_data[1]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_quad01),
    .scan_out  (scan_quad12)
  );

  hough_quadrant u_quad2 (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n_sync),
    .quad_id   (2'd2),
    .bc_valid  (bc_valid),
    .bc_kind   (bc_kind),
    .bc_data   (bc_data),
    .pk_valid  (pk_valid[2]),
    .pk_ready  (pk_ready[2]),
    .pk_data   (pk_data[2]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_quad12),
    .scan_out  (scan_quad23)
  );

  hough_quadrant u_quad3 (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n_sync),
    .quad_id   (2'd3),
    .bc_valid  (bc_valid),
    .bc_kind   (bc_kind),
    .bc_data   (bc_data),
    .pk_valid  (pk_valid[3]),
    .pk_ready  (pk_ready[3]),
    .pk_data   (pk_data[3]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_quad23),
    .scan_out  (scan_out[3:0])
  );

  // The ring chain is stitched in the flow
  assign scan_out[4] = 1'b0;

  // Event control
  logic [3:0] ready_word;
  logic [3:0] trailer_word;
  logic       pass_start;
  logic       pass_store;
  logic       trailer_sent;

  assign trailer_sent = trk_valid && trk_ready && trk_data[63];

  event_ctl u_event_ctl (
    .clk                  (core_clk),
    .rst_n                (core_rst_n_sync),
    .seg_valid            (seg_valid),
    .seg_end              (seg_data[31]),
    .seg_ready            (seg_ready),
    .ready_word           (ready_word),
    .trailer_word         (trailer_word),
    .pass_start           (pass_start),
    .pass_store           (pass_store),
    .load_wanted          (load_wanted),
    .cfg_applied          (cfg_applied),
    .pipeline_idle        (pipeline_idle),
    .config_start         (config_start),
    .config_busy          (config_busy),
    .trailer_sent         (trailer_sent),
    .sent_dropped_segments(trk_data[42:35]),
    .sent_unslotted       (trk_data[26:19]),
    .sent_overflow        (|trk_data[34:27]),
    .status               (status_core)
  );

  // Peak merge
  logic       linker_free;
  logic       slot_write;
  logic [2:0] slot_index;
  logic [4:0] slot_row;
  logic [8:0] slot_bin;
  logic       slot_count4;
  logic       slots_done;
  logic [3:0] slots_loaded;
  logic [3:0] bank_overflow;
  logic [3:0] list_overflow;
  logic [7:0] unslotted;
  logic [7:0] edge_removed;

  peak_merge u_peak_merge (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .scan_en      (scan_en),
    .pk_valid     (pk_valid),
    .pk_data      (pk_data),
    .pk_ready     (pk_ready),
    .ready_word   (ready_word),
    .trailer_word (trailer_word),
    .linker_free  (linker_free),
    .slot_write   (slot_write),
    .slot_index   (slot_index),
    .slot_row     (slot_row),
    .slot_bin     (slot_bin),
    .slot_count4  (slot_count4),
    .slots_done   (slots_done),
    .slots_loaded (slots_loaded),
    .bank_overflow(bank_overflow),
    .list_overflow(list_overflow),
    .unslotted    (unslotted),
    .edge_removed (edge_removed)
  );

  // Linker
  logic             fit_in_valid;
  logic             fit_in_ready;
  logic             fit_in_trailer;
  logic [63:0]      fit_in_trailer_word;
  logic [2:0]       fit_in_slot;
  logic [11:0]      fit_in_phi_ref;
  logic             fit_in_count4;
  logic [7:0]       fit_in_mask;
  logic [7:0][11:0] fit_in_y;

  linker u_linker (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .scan_en         (scan_en),
    .slope           (cfg.slope),
    .window          (cfg.window),
    .free            (linker_free),
    .slot_write      (slot_write),
    .slot_index      (slot_index),
    .slot_row        (slot_row),
    .slot_bin        (slot_bin),
    .slot_count4     (slot_count4),
    .slots_done      (slots_done),
    .slots_loaded    (slots_loaded),
    .bank_overflow   (bank_overflow),
    .list_overflow   (list_overflow),
    .unslotted       (unslotted),
    .edge_removed    (edge_removed),
    .store_rd_en     (store_rd_en),
    .store_rd_addr   (store_rd_addr),
    .store_fields    (store_fields),
    .store_count     (store_count),
    .store_dropped   (store_dropped),
    .pass_start      (pass_start),
    .pass_store      (pass_store),
    .fit_valid       (fit_in_valid),
    .fit_ready       (fit_in_ready),
    .fit_trailer     (fit_in_trailer),
    .fit_trailer_word(fit_in_trailer_word),
    .fit_slot        (fit_in_slot),
    .fit_phi_ref     (fit_in_phi_ref),
    .fit_count4      (fit_in_count4),
    .fit_mask        (fit_in_mask),
    .fit_y           (fit_in_y)
  );

  // Fitter
  logic        fit_out_valid;
  logic        fit_out_ready;
  logic [63:0] fit_out_data;

  fitter u_fitter (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .scan_en        (scan_en),
    .cfg            (cfg),
    .in_valid       (fit_in_valid),
    .in_ready       (fit_in_ready),
    .in_trailer     (fit_in_trailer),
    .in_trailer_word(fit_in_trailer_word),
    .in_slot        (fit_in_slot),
    .in_phi_ref     (fit_in_phi_ref),
    .in_count4      (fit_in_count4),
    .in_mask        (fit_in_mask),
    .in_y           (fit_in_y),
    .out_valid      (fit_out_valid),
    .out_ready      (fit_out_ready),
    .out_data       (fit_out_data)
  );

  // Track output
  trk_output u_trk_output (
    .clk      (core_clk),
    .rst_n    (core_rst_n_sync),
    .in_valid (fit_out_valid),
    .in_ready (fit_out_ready),
    .in_data  (fit_out_data),
    .trk_valid(trk_valid),
    .trk_ready(trk_ready),
    .trk_data (trk_data)
  );

endmodule
