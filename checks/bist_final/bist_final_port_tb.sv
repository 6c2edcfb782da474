// ============================================================================
// bist_final_port_tb.sv   Memory BIST of the partition netlist alone
// ============================================================================

`timescale 1ns/1ps

module bist_final_port_tb;

  import egs_pkg::*;
  import bist_final_pkg::*;

  localparam int BOUND_CYCLES = 2600;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  logic clk;
  logic rst_n      = 1'b1;
  logic bist_start = 1'b0;
  logic bist_done;
  logic bist_fail;

  // Core clock at the run's period
  grade_clock #(.CHECK("BIST FINAL")) u_clock (.clk(clk));

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  // The pool side is held idle, as the top holds it while BIST runs
  egs_port dut (
    .clk              (clk),
    .rst_n            (rst_n),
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
    .bist_start       (bist_start),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         ()
  );

  bind fakeram_256x64 bist_macro_monitor #(.MACRO("fakeram_256x64"), .WIDTH(64)) u_bist_monitor (
    .clk (clk), .ce (ce_in), .we (we_in), .addr (addr_in), .wdata (wd_in), .rdata (rd_out)
  );

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // The partition has no TAP. Its start, done and fail pins are driven and
  // read at the falling edge, as the top's registers drive and take them.
  initial begin
    string  march_name;
    string  march;
    int     failures;
    longint cycles;
    logic   failed;

    if (!$value$plusargs("march_name=%s", march_name) || !$value$plusargs("march=%s", march)) begin
      $fatal(1, "BIST FINAL FAIL: +march_name and +march not given");
    end

    failures = 0;
    cycles   = -1;

    // Reset and counter initialisation
    #0.1;
    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    repeat (300) @(negedge clk);
    if ({bist_done, bist_fail} !== 2'b00) begin
      $error("FAIL  done %b fail %b before the start", bist_done, bist_fail);
      failures++;
    end

    // Run
    recording  = 1'b1;
    bist_start = 1'b1;
    started    = cycle;
    while (cycle - started <= BOUND_CYCLES) begin
      @(negedge clk);
      if ($isunknown({bist_done, bist_fail})) begin
        $error("FAIL  done %b fail %b in cycle %0d of the run", bist_done, bist_fail, cycle - started);
        failures++;
        break;
      end
      if (bist_done) begin
        cycles = cycle - started;
        break;
      end
    end
    failed = bist_fail;
    repeat (4) @(negedge clk);
    recording = 1'b0;
    repeat (4) @(negedge clk);

    // Clear
    bist_start = 1'b0;
    repeat (4) @(negedge clk);
    if ({bist_done, bist_fail} !== 2'b00) begin
      $error("FAIL  done %b fail %b after start was cleared", bist_done, bist_fail);
      failures++;
    end

    // Report
    failures += report_banks("port", march);
    $display("engine %s %2d banks  %s (%s)  %s cycles  %s", pad("port", 6), engine_banks("port", "port"),
             march_name, march, cycles < 0 ? "no" : $sformatf("%0d", cycles),
             failed === 1'b0 && cycles >= 0 ? "pass" : "FAIL");
    if (engine_banks("port", "port") != CBANKS) begin
      $error("FAIL  port tests %0d banks, the design gives it %0d", engine_banks("port", "port"), CBANKS);
      failures++;
    end
    if (cycles < 0) begin
      $error("FAIL  port not seen done, bound %0d cycles", BOUND_CYCLES);
      failures++;
    end
    if (failed !== 1'b0) begin
      $error("FAIL  port reports fail %b", failed);
      failures++;
    end
    $display("cycles from the edge that takes start to done at the pin");

    if (failures == 0) begin
      $display("BIST FINAL PASS  1 engine, %0d banks, %s, within %0d cycles", banks.size(), march_name,
               BOUND_CYCLES);
    end else begin
      $display("BIST FINAL FAIL");
    end
    $finish;
  end

endmodule
