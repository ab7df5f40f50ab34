// ============================================================================
// vt_mix_bad.v    Netlist with 60% SLVT cells
// ============================================================================

module vt_mix_bad (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;

  TAPCELL_ASAP7_75t_L tap_0 ();
  INVx1_ASAP7_75t_SL u_0 (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_1 (.A(b), .Y(n2));
  NAND2xp5_ASAP7_75t_SL u_2 (.A(n1), .B(n2), .Y(n3));
  BUFx2_ASAP7_75t_L u_3 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_L u_4 (.A(n4), .Y(y));
endmodule
