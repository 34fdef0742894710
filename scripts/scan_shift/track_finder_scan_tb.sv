// Scan shift through the block's four core chains and its ring chain
`timescale 1ns / 1ps

module track_finder_scan_tb;

  logic       shift_clk = 1'b0;
  logic [4:0] scan_in;
  logic [4:0] scan_out;

  // Both clocks run from one 25 MHz shift clock. No chain mixes them, so no lock-up is needed.
  always #20 shift_clk = ~shift_clk;

  track_finder dut (
    .core_clk      (shift_clk),
    .core_rst_n    (1'b1),
    .seg_valid     (1'b0),
    .seg_ready     (),
    .seg_data      (32'd0),
    .trk_valid     (),
    .trk_ready     (1'b0),
    .trk_data      (),
    .ring_clk      (shift_clk),
    .ring_rst_n    (1'b1),
    .ring_in_valid (1'b0),
    .ring_in_data  (8'd0),
    .ring_out_valid(),
    .ring_out_data (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_chain_check #(
    .CHAINS(5)
  ) u_check (
    .clk     (shift_clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

endmodule
