// Partition netlist with four chains of three flops; the middle flop of chain 1 is named as a spare, and a
// second spare stands outside every chain as the plan places it
module hough_quadrant (bc_valid, core_clk, core_rst_n, pk_ready, pk_valid, scan_en, test_mode,
    bc_data, bc_kind, pk_data, quad_id, scan_in, scan_out);
 input bc_valid;
 input core_clk;
 input core_rst_n;
 input pk_ready;
 output pk_valid;
 input scan_en;
 input test_mode;
 input [15:0] bc_data;
 input [1:0] bc_kind;
 output [6:0] pk_data;
 input [1:0] quad_id;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire chain0_q0;
 wire chain0_q1;
 wire chain0_q2;
 wire chain1_q0;
 wire chain1_q1;
 wire chain1_q2;
 wire chain2_q0;
 wire chain2_q1;
 wire chain2_q2;
 wire chain3_q0;
 wire chain3_q1;
 wire chain3_q2;
 wire scan_enable_low;
 wire spare_high;

 sg13g2_tielo tie_low (.L_LO(scan_enable_low));
 sg13g2_tiehi tie_high (.L_HI(spare_high));
 sg13g2_tielo tie_valid (.L_LO(pk_valid));
 sg13g2_tielo tie_data0 (.L_LO(pk_data[0]));
 sg13g2_tielo tie_data1 (.L_LO(pk_data[1]));
 sg13g2_tielo tie_data2 (.L_LO(pk_data[2]));
 sg13g2_tielo tie_data3 (.L_LO(pk_data[3]));
 sg13g2_tielo tie_data4 (.L_LO(pk_data[4]));
 sg13g2_tielo tie_data5 (.L_LO(pk_data[5]));
 sg13g2_tielo tie_data6 (.L_LO(pk_data[6]));
 sg13g2_sdfrbpq_1 chain0_flop0 (.Q(chain0_q0),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .SCD(scan_in[0]),
    .D(bc_valid),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain0_flop1 (.Q(chain0_q1),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .SCD(chain0_q0),
    .D(bc_valid),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain0_flop2 (.Q(chain0_q2),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .SCD(chain0_q1),
    .D(bc_valid),
    .SCE(scan_en));
 sg13g2_buf_1 chain0_out (.A(chain0_q2),
    .X(scan_out[0]));
 sg13g2_sdfrbpq_1 chain1_flop0 (.Q(chain1_q0),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .SCD(scan_in[1]),
    .D(bc_valid),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 spare_c00_flop1 (.Q(chain1_q1),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .SCD(chain1_q0),
    .D(bc_valid),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain1_flop2 (.Q(chain1_q2),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .SCD(chain1_q1),
    .D(bc_valid),
    .SCE(scan_en));
 sg13g2_buf_1 chain1_out (.A(chain1_q2),
    .X(scan_out[1]));
 sg13g2_sdfrbpq_1 chain2_flop0 (.Q(chain2_q0),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .SCD(scan_in[2]),
    .D(bc_valid),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain2_flop1 (.Q(chain2_q1),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .SCD(chain2_q0),
    .D(bc_valid),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain2_flop2 (.Q(chain2_q2),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .SCD(chain2_q1),
    .D(bc_valid),
    .SCE(scan_en));
 sg13g2_buf_1 chain2_out (.A(chain2_q2),
    .X(scan_out[2]));
 sg13g2_sdfrbpq_1 chain3_flop0 (.Q(chain3_q0),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .SCD(scan_in[3]),
    .D(bc_valid),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain3_flop1 (.Q(chain3_q1),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .SCD(chain3_q0),
    .D(bc_valid),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 chain3_flop2 (.Q(chain3_q2),
    .CLK(core_clk),
    .RESET_B(core_rst_n),
    .SCD(chain3_q1),
    .D(bc_valid),
    .SCE(scan_en));
 sg13g2_buf_1 chain3_out (.A(chain3_q2),
    .X(scan_out[3]));
 sg13g2_sdfrbpq_1 spare_c00_flop2 (
    .CLK(core_clk),
    .RESET_B(spare_high),
    .SCD(scan_enable_low),
    .D(scan_enable_low),
    .SCE(scan_enable_low));
endmodule
