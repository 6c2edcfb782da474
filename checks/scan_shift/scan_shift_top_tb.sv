// ============================================================================
// scan_shift_top_tb.sv   Scan shift testbench of the top netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_top_tb;

  import egs_pkg::*;

  localparam int CLK_CHAINS = PORTS * PORT_CHAINS + TOP_CLK_CHAINS;

  // Each domain shifts with the other clock stopped, so a chain that picks
  // up a flop of the other clock can not pass its pattern.
  logic oscillator = 1'b0;
  logic clk_running;
  logic hclk_running;
  logic clk;
  logic hclk;

  always #5 oscillator = ~oscillator;
  assign clk  = oscillator & clk_running;
  assign hclk = oscillator & hclk_running;

  logic [SCAN_W-1:0] scan_in;
  logic [SCAN_W-1:0] scan_out;

  egs_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .tck           (1'b0),
    .trst_n        (1'b0),
    .enq0_valid    (1'b0),
    .enq0_ready    (),
    .enq0_data     ('0),
    .enq1_valid    (1'b0),
    .enq1_ready    (),
    .enq1_data     ('0),
    .enq2_valid    (1'b0),
    .enq2_ready    (),
    .enq2_data     ('0),
    .enq3_valid    (1'b0),
    .enq3_ready    (),
    .enq3_data     ('0),
    .deq0_valid    (),
    .deq0_data     (),
    .deq0_credit   (1'b0),
    .deq1_valid    (),
    .deq1_data     (),
    .deq1_credit   (1'b0),
    .deq2_valid    (),
    .deq2_data     (),
    .deq2_credit   (1'b0),
    .deq3_valid    (),
    .deq3_data     (),
    .deq3_credit   (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .jtag_tms      (1'b0),
    .jtag_tdi      (1'b0),
    .jtag_tdo      (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Chains
  scan_shift_chains #(
    .DOMAIN    ("clk"),
    .CHAINS    (CLK_CHAINS),
    .FIRST_BIT (0)
  ) u_clk_chains (
    .clk      (clk),
    .scan_in  (scan_in[CLK_CHAINS-1:0]),
    .scan_out (scan_out[CLK_CHAINS-1:0])
  );

  scan_shift_chains #(
    .DOMAIN    ("hclk"),
    .CHAINS    (TOP_HCLK_CHAINS),
    .FIRST_BIT (CLK_CHAINS)
  ) u_hclk_chains (
    .clk      (hclk),
    .scan_in  (scan_in[SCAN_W-1:CLK_CHAINS]),
    .scan_out (scan_out[SCAN_W-1:CLK_CHAINS])
  );

  // Each domain in turn
  initial begin
    int expected;
    int clk_total;
    int hclk_total;
    int failures;

    if (!$value$plusargs("scan_flops=%d", expected)) begin
      $fatal(1, "SCAN SHIFT FAIL: +scan_flops=N not given");
    end

    clk_running  = 1'b1;
    hclk_running = 1'b0;
    u_clk_chains.run(clk_total);

    clk_running  = 1'b0;
    hclk_running = 1'b1;
    u_hclk_chains.run(hclk_total);

    failures = u_clk_chains.failures + u_hclk_chains.failures;
    if (clk_total + hclk_total != expected) begin
      $error("FAIL  chains hold %0d flops, the netlist has %0d scan flops", clk_total + hclk_total, expected);
      failures++;
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS  %0d chains, %0d flops", SCAN_W, clk_total + hclk_total);
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
