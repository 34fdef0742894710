// Netlist with two cells off the approved list (a 4:1 mux and a delay cell)
module forbidden (a, b, c, d, s, y, z);
  input a, b, c, d;
  input [1:0] s;
  output y, z;
  wire n1;
  sg13g2_nand2_1 u_nand (.A(a), .B(b), .Y(n1));
  sg13g2_mux4_1 \u_pick.mux (.A0(a), .A1(b), .A2(c), .A3(d), .S0(s[0]), .S1(s[1]), .X(y));
  sg13g2_dlygate4sd1_1 u_delay (.A(n1), .X(z));
endmodule
