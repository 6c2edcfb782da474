// ============================================================================
// cells_unassigned.v   Top netlist with a register and a pin of no unit
// ============================================================================

// The west slice's flop has a unit. The flop under u_pool.u_spare and the
// partition's pin spare_out match no rule of the top's units.
module egs_top (clk, enq0_valid, enq0_ready, deq0_valid);
  input clk;
  input enq0_valid;
  output enq0_ready;
  output deq0_valid;

  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;

  INVx1_ASAP7_75t_R _1_ (
    .A(enq0_valid),
    .Y(n1)
  );
  DFFHQNx1_ASAP7_75t_R \u_pool.g_port[0].u_west.ready_q$_DFF_P_  (
    .QN(enq0_ready),
    .CLK(clk),
    .D(n1)
  );
  INVx1_ASAP7_75t_R _2_ (
    .A(enq0_valid),
    .Y(n2)
  );
  DFFHQNx1_ASAP7_75t_R \u_pool.u_spare.hold_q$_DFF_P_  (
    .QN(n3),
    .CLK(clk),
    .D(n2)
  );
  egs_port u_port0 (
    .clk(clk),
    .enq_valid(n3),
    .spare_out(n4)
  );
  INVx1_ASAP7_75t_R _3_ (
    .A(n4),
    .Y(n5)
  );
  DFFHQNx1_ASAP7_75t_R \u_pool.g_port[0].u_east.deq_valid_q$_DFF_P_  (
    .QN(deq0_valid),
    .CLK(clk),
    .D(n5)
  );
endmodule
