`timescale 1ns/10ps

// FLIP-FLOPS

module sg13g2_dfrbp_1_delayed (output Q, output Q_N, input CLK, input D, input RESET_B);
  reg notifier;
  wire reset;
  wire state;

  not (reset, RESET_B);
  ihp_dff_r (state, notifier, CLK, D, reset, 1'b0);
  buf #0.1 (Q, state);
  not #0.1 (Q_N, state);
endmodule

module sg13g2_dfrbpq_1_delayed (output Q, input CLK, input D, input RESET_B);
  reg notifier;
  wire reset;
  wire state;

  not (reset, RESET_B);
  ihp_dff_r (state, notifier, CLK, D, reset, 1'b0);
  buf #0.1 (Q, state);
endmodule

module sg13g2_sdfrbp_1_delayed (output Q, output Q_N, input CLK, input D, input RESET_B, input SCD, input SCE);
  reg notifier;
  wire reset;
  wire data;
  wire state;

  ihp_mux2 (data, D, SCD, SCE);
  not (reset, RESET_B);
  ihp_dff_r (state, notifier, CLK, data, reset, 1'b0);
  buf #0.1 (Q, state);
  not #0.1 (Q_N, state);
endmodule

module sg13g2_sdfrbpq_1_delayed (output Q, input CLK, input D, input RESET_B, input SCD, input SCE);
  reg notifier;
  wire reset;
  wire data;
  wire state;

  ihp_mux2 (data, D, SCD, SCE);
  not (reset, RESET_B);
  ihp_dff_r (state, notifier, CLK, data, reset, 1'b0);
  buf #0.1 (Q, state);
endmodule

module sg13g2_sdfbbp_1_delayed (output Q, output Q_N, input CLK, input D, input RESET_B, input SCD, input SCE,
                                input SET_B);
  reg notifier;
  wire reset;
  wire set;
  wire data;
  wire state;

  ihp_mux2 (data, D, SCD, SCE);
  not (set, SET_B);
  not (reset, RESET_B);
  ihp_dff_sr_1 (state, notifier, CLK, data, set, reset, 1'b0);
  buf #0.1 (Q, state);
  not #0.1 (Q_N, state);
endmodule

// LATCHES

module sg13g2_dlhq_1_delayed (output Q, input D, input GATE);
  reg notifier;
  wire state;

  ihp_latch (state, notifier, GATE, D);
  buf #0.1 (Q, state);
endmodule

module sg13g2_dlhr_1_delayed (output Q, output Q_N, input D, input GATE, input RESET_B);
  reg notifier;
  wire reset;
  wire state;

  not (reset, RESET_B);
  ihp_latch_r (state, notifier, GATE, D, reset);
  buf #0.1 (Q, state);
  not #0.1 (Q_N, state);
endmodule

module sg13g2_dlhrq_1_delayed (output Q, input D, input GATE, input RESET_B);
  reg notifier;
  wire reset;
  wire state;

  not (reset, RESET_B);
  ihp_latch_r (state, notifier, GATE, D, reset);
  buf #0.1 (Q, state);
endmodule

module sg13g2_dllr_1_delayed (output Q, output Q_N, input D, input GATE_N, input RESET_B);
  reg notifier;
  wire gate;
  wire reset;
  wire state;

  not (gate, GATE_N);
  not (reset, RESET_B);
  ihp_latch_r (state, notifier, gate, D, reset);
  buf #0.1 (Q, state);
  not #0.1 (Q_N, state);
endmodule

module sg13g2_dllrq_1_delayed (output Q, input D, input GATE_N, input RESET_B);
  reg notifier;
  wire gate;
  wire reset;
  wire state;

  not (gate, GATE_N);
  not (reset, RESET_B);
  ihp_latch_r (state, notifier, gate, D, reset);
  buf #0.1 (Q, state);
endmodule

// STRONGER DRIVES

module sg13g2_dfrbp_2_delayed (output Q, output Q_N, input CLK, input D, input RESET_B);
  sg13g2_dfrbp_1_delayed base (.Q(Q), .Q_N(Q_N), .CLK(CLK), .D(D), .RESET_B(RESET_B));
endmodule

module sg13g2_dfrbpq_2_delayed (output Q, input CLK, input D, input RESET_B);
  sg13g2_dfrbpq_1_delayed base (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B));
endmodule

module sg13g2_sdfrbp_2_delayed (output Q, output Q_N, input CLK, input D, input RESET_B, input SCD, input SCE);
  sg13g2_sdfrbp_1_delayed base (.Q(Q), .Q_N(Q_N), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
endmodule

module sg13g2_sdfrbpq_2_delayed (output Q, input CLK, input D, input RESET_B, input SCD, input SCE);
  sg13g2_sdfrbpq_1_delayed base (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
endmodule
