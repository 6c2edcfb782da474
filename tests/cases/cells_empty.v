// ============================================================================
// cells_empty.v   Top netlist without instances
// ============================================================================

module egs_top (clk, enq0_ready);
  input clk;
  output enq0_ready;
endmodule
