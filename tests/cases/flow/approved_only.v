// Netlist of approved cells and one bank macro
module approved (a, b, y);
  input a, b;
  output y;
  wire n1;
  sg13g2_nand2_1 u_nand (.A(a), .B(b), .Y(n1));
  sg13g2_inv_1 \u_out.inv (.A(n1), .Y(y));
  RM_IHPSG13_2P_256x32_c2_bm_bist u_bank ();
endmodule
