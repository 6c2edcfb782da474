// ============================================================================
// scan_shift_port_tb.sv   Scan shift testbench of the partition netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_port_tb;

  import egs_pkg::*;

  // Shift mode runs the core clock at 10 ns
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic [PORT_CHAINS-1:0] scan_in;
  logic [PORT_CHAINS-1:0] scan_out;

  egs_port dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .enq_valid        (1'b0),
    .enq_ready        (),
    .enq_data         ('0),
    .deq_credit       (1'b0),
    .pool_alloc_valid (1'b0),
    .pool_alloc_id    ('0),
    .pool_alloc_take  (),
    .pool_free_count  ('0),
    .pool_dwr_valid   (),
    .pool_dwr_ready   (1'b0),
    .pool_dwr_id      (),
    .pool_dwr_data    (),
    .pool_dwr_urgent  (),
    .pool_lwr_valid   (),
    .pool_lwr_ready   (1'b0),
    .pool_lwr_id      (),
    .pool_lwr_next    (),
    .pool_nrd_valid   (),
    .pool_nrd_ready   (1'b0),
    .pool_nrd_id      (),
    .pool_nrd_tag     (),
    .pool_nrsp_valid  (1'b0),
    .pool_nrsp_tag    ('0),
    .pool_nrsp_next   ('0),
    .pool_pick_valid  (),
    .pool_pick_ready  (1'b0),
    .pool_pick_id     (),
    .cfg_req          (1'b0),
    .cfg_we           (1'b0),
    .cfg_addr         ('0),
    .cfg_wdata        ('0),
    .cfg_ack          (),
    .cfg_rdata        (),
    .bist_start       (1'b0),
    .bist_done        (),
    .bist_fail        (),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  scan_shift_chains #(
    .DOMAIN    ("clk"),
    .CHAINS    (PORT_CHAINS),
    .FIRST_BIT (0)
  ) u_chains (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Every scan flop of the netlist must be found on a chain
  initial begin
    int expected;
    int total;

    if (!$value$plusargs("scan_flops=%d", expected)) begin
      $fatal(1, "SCAN SHIFT FAIL: +scan_flops=N not given");
    end
    u_chains.run(total);
    if (total != expected) begin
      $error("FAIL  chains hold %0d flops, the netlist has %0d scan flops", total, expected);
    end

    if (u_chains.failures == 0 && total == expected) begin
      $display("SCAN SHIFT PASS  %0d chains, %0d flops", PORT_CHAINS, total);
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
