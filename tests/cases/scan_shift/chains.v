// Hand-written test netlist for the scan shift check: five scan flops in two
// chains, the second behind a clock gate, with the reset bypass of test mode,
// and a spare flop tied low outside the chains.
module shift_case (clk, rst_n, scan_en, test_mode, scan_in, d, q, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  input [1:0] d;
  output q;
  output [1:0] scan_out;

  wire one;
  wire stage1;
  wire stage2;
  wire core_rst_n;
  wire gated_clk;
  wire flop0_d;
  wire flop0_q;
  wire gated0_q;
  wire spare_tie;
  wire gated1_d;
  wire gated1_q;

  sg13g2_tiehi u_tie (.L_HI(one));

  sg13g2_sdfrbpq_1 u_sync_stage1 (.CLK(clk), .D(one), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(stage1));
  sg13g2_sdfrbpq_1 u_sync_stage2 (.CLK(clk), .D(stage1), .RESET_B(rst_n), .SCD(stage1), .SCE(scan_en), .Q(stage2));
  sg13g2_mux2_2 u_reset_mux (.A0(stage2), .A1(rst_n), .S(test_mode), .X(core_rst_n));

  sg13g2_xor2_1 u_flop0_logic (.A(d[0]), .B(gated1_q), .X(flop0_d));
  sg13g2_sdfrbp_2 u_flop0 (.CLK(clk), .D(flop0_d), .RESET_B(core_rst_n), .SCD(stage2), .SCE(scan_en), .Q(flop0_q), .Q_N());
  sg13g2_buf_2 u_scan_out0 (.A(flop0_q), .X(scan_out[0]));

  sg13g2_slgcp_1 u_gate (.CLK(clk), .GATE(d[1]), .SCE(scan_en), .GCLK(gated_clk));
  sg13g2_sdfrbpq_1 u_gated0 (.CLK(gated_clk), .D(d[0]), .RESET_B(core_rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(gated0_q));
  sg13g2_xor2_1 u_gated1_logic (.A(gated0_q), .B(flop0_q), .X(gated1_d));
  sg13g2_sdfrbp_1 u_gated1 (.CLK(gated_clk), .D(gated1_d), .RESET_B(core_rst_n), .SCD(gated0_q), .SCE(scan_en), .Q(gated1_q), .Q_N());
  sg13g2_buf_2 u_q (.A(gated1_q), .X(q));
  assign scan_out[1] = gated1_q;

  sg13g2_tielo spare_case_tie_0 (.L_LO(spare_tie));
  sg13g2_sdfrbpq_1 spare_case_flop_0 (.CLK(spare_tie), .D(spare_tie), .RESET_B(spare_tie), .SCD(spare_tie), .SCE(spare_tie), .Q());
endmodule
