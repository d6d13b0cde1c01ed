// Vt report case: one SLVT inverter among RVT and LVT cells, which must fail
module vt_slvt (input clk, input a, input b, output y);
  wire n1, n2, q;
  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n2), .QN(q));
  BUFx2_ASAP7_75t_L u_buf (.A(q), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
