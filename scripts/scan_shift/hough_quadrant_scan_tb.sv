// Scan shift through the partition's four chain segments
`timescale 1ns / 1ps

module hough_quadrant_scan_tb;

  logic       core_clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // Shift clock, 25 MHz
  always #20 core_clk = ~core_clk;

  // Resets stay released, because test_mode takes the synchronisers out of their path.
  hough_quadrant dut (
    .core_clk  (core_clk),
    .core_rst_n(1'b1),
    .quad_id   (2'd0),
    .bc_valid  (1'b0),
    .bc_kind   (2'd0),
    .bc_data   (16'd0),
    .pk_valid  (),
    .pk_ready  (1'b0),
    .pk_data   (),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_chain_check #(
    .CHAINS(4)
  ) u_check (
    .clk     (core_clk),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

endmodule
