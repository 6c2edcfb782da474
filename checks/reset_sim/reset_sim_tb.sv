// ============================================================================
// reset_sim_tb.sv   Four-state reset testbench of the top
// ============================================================================

`timescale 1ns/1ps

module reset_sim_tb;

  import egs_pkg::*;

  localparam int    RESET_CYCLES   = 16;
  localparam int    OBSERVE_CYCLES = 400;
  localparam string CONTROL_NAMES [11] = '{
    "enq0_ready", "enq1_ready", "enq2_ready", "enq3_ready",
    "deq0_valid", "deq1_valid", "deq2_valid", "deq3_valid",
    "ahb_hreadyout", "ahb_hresp", "jtag_tdo"
  };

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk;
  logic hclk    = 1'b0;
  logic tck     = 1'b0;
  logic rst_n   = 1'b1;
  logic hresetn = 1'b1;
  logic trst_n  = 1'b1;

  // Core clock at the run's period
  grade_clock #(.CHECK("RESET SIM")) u_clock (.clk(clk));

  always #1.0 hclk = ~hclk;

  // The resets fall just after time 0, because a reset that is low from
  // the start gives an asynchronous flop no edge to act on. tck then stays
  // low and trst_n stays asserted for the whole run, so the TAP must reach
  // its reset state without a single tck edge.
  initial begin
    #0.1;
    rst_n   = 1'b0;
    hresetn = 1'b0;
    trst_n  = 1'b0;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic enq0_ready;
  logic enq1_ready;
  logic enq2_ready;
  logic enq3_ready;
  logic deq0_valid;
  logic deq1_valid;
  logic deq2_valid;
  logic deq3_valid;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic jtag_tdo;

  egs_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .tck           (tck),
    .trst_n        (trst_n),
    .enq0_valid    (1'b0),
    .enq0_ready    (enq0_ready),
    .enq0_data     ('0),
    .enq1_valid    (1'b0),
    .enq1_ready    (enq1_ready),
    .enq1_data     ('0),
    .enq2_valid    (1'b0),
    .enq2_ready    (enq2_ready),
    .enq2_data     ('0),
    .enq3_valid    (1'b0),
    .enq3_ready    (enq3_ready),
    .enq3_data     ('0),
    .deq0_valid    (deq0_valid),
    .deq0_data     (),
    .deq0_credit   (1'b0),
    .deq1_valid    (deq1_valid),
    .deq1_data     (),
    .deq1_credit   (1'b0),
    .deq2_valid    (deq2_valid),
    .deq2_data     (),
    .deq2_credit   (1'b0),
    .deq3_valid    (deq3_valid),
    .deq3_data     (),
    .deq3_credit   (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .jtag_tms      (1'b1),
    .jtag_tdi      (1'b0),
    .jtag_tdo      (jtag_tdo),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  logic [10:0] controls;

  assign controls = {jtag_tdo, ahb_hresp, ahb_hreadyout,
                     deq3_valid, deq2_valid, deq1_valid, deq0_valid,
                     enq3_ready, enq2_ready, enq1_ready, enq0_ready};

  // ==========================================================================
  // Checks after the release
  // ==========================================================================

  int          unknown [11];
  int          first_cycle [11];
  int          hclk_cycles;
  logic [63:0] trace;

  // Each output is sampled mid-cycle of its own clock. jtag_tdo has no
  // clock running, so it is sampled with the core outputs.
  task automatic sample(int first, int last, int at_cycle);
    for (int index = first; index <= last; index++) begin
      if ($isunknown(controls[index])) begin
        if (unknown[index] == 0) begin
          first_cycle[index] = at_cycle;
        end
        unknown[index]++;
      end
    end
  endtask

  initial begin
    int failures;

    for (int index = 0; index < 11; index++) begin
      unknown[index] = 0;
    end
    trace = '0;

    // Reset
    repeat (RESET_CYCLES) @(posedge clk);
    #0.3;
    rst_n   = 1'b1;
    hresetn = 1'b1;

    // Observe, hclk at 2 ns for as long as clk
    hclk_cycles = int'(OBSERVE_CYCLES * u_clock.period / 2.0);
    fork
      begin
        for (int cycle = 1; cycle <= OBSERVE_CYCLES; cycle++) begin
          @(negedge clk);
          sample(0, 7, cycle);
          sample(10, 10, cycle);
          trace = {trace[58:0], trace[63:59]} ^ 64'(controls);
        end
      end
      begin
        for (int cycle = 1; cycle <= hclk_cycles; cycle++) begin
          @(negedge hclk);
          sample(8, 9, cycle);
        end
      end
    join

    // Report
    failures = 0;
    for (int index = 0; index < 11; index++) begin
      if (unknown[index] > 0) begin
        $error("FAIL  %s unknown in %0d cycles after the release, first in cycle %0d",
               CONTROL_NAMES[index], unknown[index], first_cycle[index]);
        failures++;
      end
    end
    // Runs from other start states must print the same trace
    $display("TRACE %h", trace);
    $display("enq_ready %b  deq_valid %b  hreadyout %b  hresp %b  tdo %b after %0d cycles",
             controls[3:0], controls[7:4], ahb_hreadyout, ahb_hresp, jtag_tdo, OBSERVE_CYCLES);
    if (failures == 0) begin
      $display("RESET SIM PASS  no control output unknown in %0d cycles after the release", OBSERVE_CYCLES);
    end else begin
      $display("RESET SIM FAIL");
    end
    $finish;
  end

endmodule
