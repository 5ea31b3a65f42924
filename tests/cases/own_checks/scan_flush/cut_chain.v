module own_scan (clk, ring_clk, rst_n, ring_rst_n, scan_en, test_mode, scan_in, scan_out, data_in, data_out);
  input clk;
  input ring_clk;
  input rst_n;
  input ring_rst_n;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data_in;
  output data_out;
  wire clk_root;
  wire clk_branch0;
  wire clk_branch1;
  wire clk_leaf;
  wire clk_gated;
  wire high;
  wire low;
  wire q0;
  wire q1;
  wire q2;
  wire q3;
  wire r0;
  wire r1;
  wire r2;

  sg13g2_tiehi tie_high (.L_HI(high));
  sg13g2_tielo tie_low (.L_LO(low));

  sg13g2_buf_2 clkbuf_root (.A(clk), .X(clk_root));
  sg13g2_buf_2 clkbuf_branch0 (.A(clk_root), .X(clk_branch0));
  sg13g2_buf_2 clkbuf_branch1 (.A(clk_branch0), .X(clk_branch1));
  sg13g2_buf_2 clkbuf_leaf (.A(clk_branch1), .X(clk_leaf));
  sg13g2_slgcp_1 clock_gate (.CLK(clk_leaf), .GATE(data_in), .SCE(scan_en), .GCLK(clk_gated));

  sg13g2_sdfrbp_1 core_flop0 (.CLK(clk), .D(data_in), .SCD(scan_in[0]), .SCE(scan_en), .RESET_B(rst_n), .Q(q0), .Q_N());
  sg13g2_sdfbbp_1 core_flop1 (.CLK(clk_leaf), .D(q0), .SCD(q0), .SCE(scan_en), .RESET_B(rst_n), .SET_B(high), .Q(q1), .Q_N());
  sg13g2_sdfrbpq_1 core_flop2 (.CLK(clk_gated), .D(q1), .SCD(q1), .SCE(scan_en), .RESET_B(rst_n), .Q(q2));
  sg13g2_sdfrbp_2 core_flop3 (.CLK(clk_root), .D(q2), .SCD(q2), .SCE(scan_en), .RESET_B(rst_n), .Q(q3), .Q_N());
  sg13g2_buf_1 scan_out0_buf (.A(q3), .X(scan_out[0]));

  sg13g2_sdfrbpq_1 ring_flop0 (.CLK(ring_clk), .D(data_in), .SCD(scan_in[1]), .SCE(scan_en), .RESET_B(ring_rst_n), .Q(r0));
  sg13g2_sdfrbpq_1 ring_flop1 (.CLK(ring_clk), .D(r0), .SCD(low), .SCE(scan_en), .RESET_B(ring_rst_n), .Q(r1));
  sg13g2_sdfrbpq_2 ring_flop2 (.CLK(ring_clk), .D(r1), .SCD(r1), .SCE(scan_en), .RESET_B(ring_rst_n), .Q(r2));
  sg13g2_buf_1 scan_out1_buf (.A(r2), .X(scan_out[1]));

  sg13g2_nand2_1 data_gate (.A(q3), .B(r2), .Y(data_out));
endmodule
