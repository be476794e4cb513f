// ============================================================================
// slvt_heavy.v  Bad input: half of the cells are SLVT
// ============================================================================

module slvt_heavy (
  input  logic clk,
  input  logic a,
  input  logic b,
  output logic y
);

  logic n1;
  logic n2;
  logic n3;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL    u_inv  (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R     u_buf  (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_R  u_flop (.CLK(clk), .D(n3), .QN(y));

endmodule
