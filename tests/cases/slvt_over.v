// ============================================================================
// slvt_over.v   Netlist with SLVT over its share
// ============================================================================

// Three SLVT cells of ten are 30%. The five tap, filler and decap cells
// would bring the share to 20% if they were counted.
module slvt_over (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;

  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire n8;
  wire n9;

  TAPCELL_ASAP7_75t_R tap_left ();
  TAPCELL_ASAP7_75t_R tap_right ();
  FILLER_ASAP7_75t_R filler_0 ();
  FILLERxp5_ASAP7_75t_R filler_1 ();
  DECAPx2_ASAP7_75t_R decap_0 ();

  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R u_inv_0 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L u_inv_1 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L u_buf_0 (.A(n3), .Y(n4));
  XOR2xp5_ASAP7_75t_SL u_xor (.A(n4), .B(a), .Y(n5));
  AND2x2_ASAP7_75t_SL u_and (.A(n5), .B(b), .Y(n6));
  OR2x2_ASAP7_75t_SL u_or (.A(n6), .B(n1), .Y(n7));
  BUFx2_ASAP7_75t_R u_buf_1 (.A(n7), .Y(n8));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n8), .QN(n9));
  INVx1_ASAP7_75t_R u_inv_2 (.A(n9), .Y(y));
endmodule
