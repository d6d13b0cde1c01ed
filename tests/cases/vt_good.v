// Vt report case: RVT and LVT cells only, RVT above 30% of placed cells, which must pass
module vt_good (input clk, input a, input b, output y);
  wire n1, n2, q;
  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_L u_inv (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n2), .QN(q));
  BUFx2_ASAP7_75t_L u_buf (.A(q), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
  FILLERxp5_ASAP7_75t_L u_fill ();
endmodule
