// Histogram partition: one azimuth quadrant, 32 rows by 128 bins, four axial banks
module hough_quadrant
  import tf_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [1:0]  quad_id,

  input  logic        bc_valid,
  input  logic [1:0]  bc_kind,
  input  logic [15:0] bc_data,

  output logic        pk_valid,
  input  logic        pk_ready,
  output logic [6:0]  pk_data,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = 4'd0;

  // Reset, registered once more at the pin
  logic rst_n;

  reset_sync #(
    .STAGES(1)
  ) u_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n)
  );

  // Broadcast and queues
  logic [1:0]  quad;
  logic [3:0][4:0] slope;
  logic [3:0][9:0] reach;
  logic        allow_three;
  logic        allow_four;
  logic [3:0][1:0][2:0][7:0][11:0] azimuth;
  logic [3:0][1:0][2:0][3:0]       count;
  logic [1:0]  event_end;
  logic [1:0][3:0] overflow;
  logic        release_valid;
  logic        release_half;

  bc_rx u_bc_rx (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .quad_id(quad_id),
    .bc_valid(bc_valid),
    .bc_kind(bc_kind),
    .bc_data(bc_data),
    .release_valid(release_valid),
    .release_half(release_half),
    .quad(quad),
    .slope(slope),
    .reach(reach),
    .allow_three(allow_three),
    .allow_four(allow_four),
    .azimuth(azimuth),
    .count(count),
    .event_end(event_end),
    .overflow(overflow)
  );

  // Bank clear after reset
  logic       clear_active;
  logic [7:0] clear_addr;
  logic       clear_done;

  quad_clear u_clear (
    .clk(core_clk),
    .rst_n(rst_n),
    .active(clear_active),
    .addr(clear_addr),
    .done(clear_done)
  );

  // Fill engines and banks
  logic             scan_read;
  logic [7:0]       scan_addr;
  logic [3:0][1:0]  fill_done;
  logic [3:0][31:0] bank_word;
  logic [3:0]       rd_en;
  logic [3:0][7:0]  rd_addr;
  logic [3:0][31:0] rd_data;
  logic [3:0]       wr_en;
  logic [3:0][7:0]  wr_addr;
  logic [3:0][31:0] wr_data;

  fill_engine u_fill0 (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .quad(quad),
    .slope(slope[0]),
    .reach(reach[0]),
    .azimuth(azimuth[0]),
    .count(count[0]),
    .event_end(event_end),
    .release_valid(release_valid),
    .release_half(release_half),
    .done(fill_done[0]),
    .clear_active(clear_active),
    .clear_addr(clear_addr),
    .scan_read(scan_read),
    .scan_addr(scan_addr),
    .read_word(bank_word[0]),
    .rd_en(rd_en[0]),
    .rd_addr(rd_addr[0]),
    .rd_data(rd_data[0]),
    .wr_en(wr_en[0]),
    .wr_addr(wr_addr[0]),
    .wr_data(wr_data[0])
  );

  fill_engine u_fill1 (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .quad(quad),
    .slope(slope[1]),
    .reach(reach[1]),
    .azimuth(azimuth[1]),
    .count(count[1]),
    .event_end(event_end),
    .release_valid(release_valid),
    .release_half(release_half),
    .done(fill_done[1]),
    .clear_active(clear_active),
    .clear_addr(clear_addr),
    .scan_read(scan_read),
    .scan_addr(scan_addr),
    .read_word(bank_word[1]),
    .rd_en(rd_en[1]),
    .rd_addr(rd_addr[1]),
    .rd_data(rd_data[1]),
    .wr_en(wr_en[1]),
    .wr_addr(wr_addr[1]),
    .wr_data(wr_data[1])
  );

  fill_engine u_fill2 (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .quad(quad),
    .slope(slope[2]),
    .reach(reach[2]),
    .azimuth(azimuth[2]),
    .count(count[2]),
    .event_end(event_end),
    .release_valid(release_valid),
    .release_half(release_half),
    .done(fill_done[2]),
    .clear_active(clear_active),
    .clear_addr(clear_addr),
    .scan_read(scan_read),
    .scan_addr(scan_addr),
    .read_word(bank_word[2]),
    .rd_en(rd_en[2]),
    .rd_addr(rd_addr[2]),
    .rd_data(rd_data[2]),
    .wr_en(wr_en[2]),
    .wr_addr(wr_addr[2]),
    .wr_data(wr_data[2])
  );

  fill_engine u_fill3 (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .quad(quad),
    .slope(slope[3]),
    .reach(reach[3]),
    .azimuth(azimuth[3]),
    .count(count[3]),
    .event_end(event_end),
    .release_valid(release_valid),
    .release_half(release_half),
    .done(fill_done[3]),
    .clear_active(clear_active),
    .clear_addr(clear_addr),
    .scan_read(scan_read),
    .scan_addr(scan_addr),
    .read_word(bank_word[3]),
    .rd_en(rd_en[3]),
    .rd_addr(rd_addr[3]),
    .rd_data(rd_data[3]),
    .wr_en(wr_en[3]),
    .wr_addr(wr_addr[3]),
    .wr_data(wr_data[3])
  );

  // Bank k holds axial superlayer 2k
  sram_2p_256x32 u_bank0 (
    .clk(core_clk),
    .rd_en(rd_en[0]),
    .rd_addr(rd_addr[0]),
    .rd_data(rd_data[0]),
    .wr_en(wr_en[0]),
    .wr_addr(wr_addr[0]),
    .wr_data(wr_data[0])
  );

  sram_2p_256x32 u_bank1 (
    .clk(core_clk),
    .rd_en(rd_en[1]),
    .rd_addr(rd_addr[1]),
    .rd_data(rd_data[1]),
    .wr_en(wr_en[1]),
    .wr_addr(wr_addr[1]),
    .wr_data(wr_data[1])
  );

  sram_2p_256x32 u_bank2 (
    .clk(core_clk),
    .rd_en(rd_en[2]),
    .rd_addr(rd_addr[2]),
    .rd_data(rd_data[2]),
    .wr_en(wr_en[2]),
    .wr_addr(wr_addr[2]),
    .wr_data(wr_data[2])
  );

  sram_2p_256x32 u_bank3 (
    .clk(core_clk),
    .rd_en(rd_en[3]),
    .rd_addr(rd_addr[3]),
    .rd_data(rd_data[3]),
    .wr_en(wr_en[3]),
    .wr_addr(wr_addr[3]),
    .wr_data(wr_data[3])
  );

  // Scan and peak output
  logic        tx_ready;
  logic        tx_push;
  logic [13:0] tx_word;

  peak_scan u_scan (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fill_done(fill_done),
    .bank_word(bank_word),
    .allow_three(allow_three),
    .allow_four(allow_four),
    .overflow(overflow),
    .scan_read(scan_read),
    .scan_addr(scan_addr),
    .tx_ready(tx_ready),
    .tx_push(tx_push),
    .tx_word(tx_word),
    .release_valid(release_valid),
    .release_half(release_half)
  );

  peak_tx u_peak_tx (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .send_ready(clear_done),
    .push(tx_push),
    .word(tx_word),
    .accept(tx_ready),
    .pk_valid(pk_valid),
    .pk_ready(pk_ready),
    .pk_data(pk_data)
  );

endmodule
