// ============================================================================
// bist_final_top_tb.sv   Memory BIST of the top netlist over JTAG
// ============================================================================

`timescale 1ns/1ps

module bist_final_top_tb;

  import egs_pkg::*;
  import bist_final_pkg::*;

  localparam int    ENGINES      = 5;
  localparam int    POOL_BANKS   = 16;
  localparam int    BOUND_CYCLES = 2600;
  localparam real   TCK_HALF     = 10.0;
  localparam real   TCK_SETUP    = 0.28;
  localparam string ENGINE_NAMES [ENGINES] = '{"top", "port0", "port1", "port2", "port3"};

  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_BIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE     = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE   = 32'h1E65_C001;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk;
  logic hclk     = 1'b0;
  logic tck      = 1'b0;
  logic rst_n    = 1'b1;
  logic hresetn  = 1'b1;
  logic trst_n   = 1'b1;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_tdo;

  // Core clock at the run's period
  grade_clock #(.CHECK("BIST FINAL")) u_clock (.clk(clk));

  always #1.0 hclk = ~hclk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  egs_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .tck           (tck),
    .trst_n        (trst_n),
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
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_tdo      (jtag_tdo),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  bind fakeram_256x64 bist_macro_monitor #(.MACRO("fakeram_256x64"), .WIDTH(64)) u_bist_monitor (
    .clk (clk), .ce (ce_in), .we (we_in), .addr (addr_in), .wdata (wd_in), .rdata (rd_out)
  );

  bind fakeram7_256x32 bist_macro_monitor #(.MACRO("fakeram7_256x32"), .WIDTH(32)) u_bist_monitor (
    .clk (clk), .ce (ce_in), .we (we_in), .addr (addr_in), .wdata (wd_in), .rdata (rd_out)
  );

  // ==========================================================================
  // JTAG driver
  // ==========================================================================

  int         failures      = 0;
  int         unknown_reads = 0;
  logic [3:0] instruction;
  longint     rise_cycle;
  longint     fall_cycle;

  // TMS and TDI change while tck is low and TDO is taken just before the
  // rising edge. tck stays low between calls, which the TAP allows in
  // every state.
  task automatic tck_cycle(input logic tms, input logic tdi, output logic tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_SETUP);
    tdo = jtag_tdo;
    tck = 1'b1;
    rise_cycle = cycle;
    #(TCK_HALF);
    tck = 1'b0;
    fall_cycle = cycle;
    #(TCK_HALF - TCK_SETUP);
  endtask

  task automatic shift_ir(input logic [3:0] code);
    logic [3:0] captured;
    logic       unused;

    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tck_cycle(i == 3, code[i], captured[i]);
    end
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    instruction = code;
    if (captured !== IR_CAPTURE) begin
      $error("FAIL  the instruction register captured %b, expected %b", captured, IR_CAPTURE);
      failures++;
    end
  endtask

  // From Run-Test/Idle and back. The status synchroniser takes done and
  // fail at the first rising edge, two edges ahead of Capture-DR, so that
  // edge's cycle is returned as the sample. The update acts at the falling
  // edge in Update-DR.
  task automatic shift_dr(input int width, input logic [31:0] data_in, output logic [31:0] data_out,
                          output longint sampled, output longint updated);
    logic unused;

    data_out = '0;
    tck_cycle(1'b1, 1'b0, unused);
    sampled = rise_cycle;
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    for (int i = 0; i < width; i++) begin
      tck_cycle(i == width - 1, data_in[i], data_out[i]);
    end
    tck_cycle(1'b1, 1'b0, unused);
    updated = fall_cycle;
    tck_cycle(1'b0, 1'b0, unused);
  endtask

  task automatic select(input logic [3:0] code);
    if (instruction !== code) begin
      shift_ir(code);
    end
  endtask

  // ==========================================================================
  // BIST control and status
  // ==========================================================================

  task automatic read_status(output logic [ENGINES-1:0] done, output logic [ENGINES-1:0] failed,
                             output longint sampled);
    logic [31:0] data;
    longint      updated;

    select(IR_BIST_STATUS);
    shift_dr(10, '0, data, sampled, updated);
    done   = data[4:0];
    failed = data[9:5];
    // Only the first unknown read is reported, the count at the end
    if ($isunknown(data[9:0])) begin
      if (unknown_reads == 0) begin
        $error("FAIL  BIST_STATUS reads done %b fail %b in cycle %0d", done, failed, sampled);
      end
      unknown_reads++;
      failures++;
    end
  endtask

  task automatic write_start(input logic start, output longint updated);
    logic [31:0] data;
    longint      sampled;

    select(IR_BIST_CTRL);
    shift_dr(1, {31'd0, start}, data, sampled, updated);
    if (data[0] !== !start) begin
      $error("FAIL  BIST_CTRL captured %b before start was set to %b", data[0], start);
      failures++;
    end
  endtask

  task automatic expect_cleared(input string when);
    logic [ENGINES-1:0] done;
    logic [ENGINES-1:0] failed;
    longint             sampled;

    read_status(done, failed, sampled);
    if (done !== '0 || failed !== '0) begin
      $error("FAIL  BIST_STATUS reads done %b fail %b %s", done, failed, when);
      failures++;
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Each engine's done lies after its last sample that read 0 and no later
  // than its first that read 1, counted in clk cycles from the update that
  // set start.
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  longint             done_after [ENGINES];
  longint             done_by    [ENGINES];
  logic [ENGINES-1:0] engine_failed;

  function automatic void narrow(longint offset, logic [ENGINES-1:0] done);
    for (int e = 0; e < ENGINES; e++) begin
      if (done[e] === 1'b1) begin
        if (offset <= done_after[e]) begin
          $error("FAIL  %s reads done %0d cycles after start, and not done at %0d in an earlier run",
                 ENGINE_NAMES[e], offset, done_after[e]);
          failures++;
        end else if (offset < done_by[e]) begin
          done_by[e] = offset;
        end
      end else if (done[e] === 1'b0) begin
        if (offset >= done_by[e]) begin
          $error("FAIL  %s reads not done %0d cycles after start, and done at %0d in an earlier run",
                 ENGINE_NAMES[e], offset, done_by[e]);
          failures++;
        end else if (offset > done_after[e]) begin
          done_after[e] = offset;
        end
      end
    end
  endfunction

  // Polls BIST_STATUS until every engine is done or the bound has passed
  task automatic first_run();
    logic [ENGINES-1:0] done;
    logic [ENGINES-1:0] failed;
    longint             sampled;

    for (int e = 0; e < ENGINES; e++) begin
      done_after[e] = 0;
      done_by[e]    = NEVER;
    end

    recording = 1'b1;
    write_start(1'b1, started);
    do begin
      read_status(done, failed, sampled);
      narrow(sampled - started, done);
      $display("poll   %4d cycles after start  done %b  fail %b", sampled - started, done, failed);
    end while (done !== '1 && sampled - started <= BOUND_CYCLES);
    engine_failed = failed;

    repeat (4) @(negedge clk);
    recording = 1'b0;
    repeat (4) @(negedge clk);
    write_start(1'b0, sampled);
    expect_cleared("after start was cleared");
  endtask

  // Another run, with done read once at the cycle given
  task automatic probe_run(input longint offset);
    logic [ENGINES-1:0] done;
    logic [ENGINES-1:0] failed;
    longint             updated;
    longint             sampled;

    write_start(1'b1, updated);
    select(IR_BIST_STATUS);
    while (cycle < updated + offset) begin
      @(negedge clk);
    end
    read_status(done, failed, sampled);
    narrow(sampled - updated, done);
    $display("probe  %4d cycles after start  done %b", sampled - updated, done);

    write_start(1'b0, updated);
    expect_cleared("after a second start was cleared");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    string       march_name;
    string       march;
    logic        unused;
    logic [31:0] idcode;
    longint      sampled;
    longint      updated;
    int          probes;
    int          widest;

    if (!$value$plusargs("march_name=%s", march_name) || !$value$plusargs("march=%s", march)) begin
      $fatal(1, "BIST FINAL FAIL: +march_name and +march not given");
    end

    // Resets, with tck stopped
    #0.1;
    rst_n   = 1'b0;
    hresetn = 1'b0;
    trst_n  = 1'b0;
    repeat (16) @(posedge clk);
    #0.3;
    rst_n   = 1'b1;
    hresetn = 1'b1;
    trst_n  = 1'b1;

    // Test-Logic-Reset, then Run-Test/Idle with IDCODE selected
    for (int i = 0; i < 5; i++) begin
      tck_cycle(1'b1, 1'b0, unused);
    end
    tck_cycle(1'b0, 1'b0, unused);
    instruction = IR_IDCODE;
    shift_dr(32, '0, idcode, sampled, updated);
    if (idcode !== IDCODE_VALUE) begin
      $error("FAIL  IDCODE reads %h, expected %h", idcode, IDCODE_VALUE);
      failures++;
    end

    // Ports initialise after the core reset
    repeat (300) @(posedge clk);
    expect_cleared("before the first start");

    first_run();

    // Narrow each engine's window to one cycle, widest first. A probe that
    // narrows nothing ends the search, as an unknown done bit would.
    probes = 0;
    while (probes < 40) begin
      longint window;

      widest = 0;
      for (int e = 1; e < ENGINES; e++) begin
        if (done_by[e] - done_after[e] > done_by[widest] - done_after[widest]) begin
          widest = e;
        end
      end
      window = done_by[widest] - done_after[widest];
      if (window <= 1 || done_by[widest] == NEVER) begin
        break;
      end
      probe_run((done_after[widest] + done_by[widest]) / 2);
      probes++;
      if (done_by[widest] - done_after[widest] == window) begin
        break;
      end
    end

    // Report
    failures += report_banks("top", march);
    for (int e = 0; e < ENGINES; e++) begin
      automatic int expected_banks = (e == 0) ? POOL_BANKS : CBANKS;
      automatic int bank_count     = engine_banks(ENGINE_NAMES[e], "top");
      automatic bit finished       = done_by[e] <= BOUND_CYCLES && done_by[e] - done_after[e] == 1;

      $display("engine %s %2d banks  %s (%s)  %s cycles  %s", pad(ENGINE_NAMES[e], 6), bank_count,
               march_name, march, done_by[e] == NEVER ? "no" : $sformatf("%0d", done_by[e]),
               engine_failed[e] === 1'b0 && finished ? "pass" : "FAIL");
      if (bank_count != expected_banks) begin
        $error("FAIL  %s tests %0d banks, the design gives it %0d", ENGINE_NAMES[e], bank_count, expected_banks);
        failures++;
      end
      if (!finished) begin
        $error("FAIL  %s not seen done, bound %0d cycles", ENGINE_NAMES[e], BOUND_CYCLES);
        failures++;
      end
      if (engine_failed[e] !== 1'b0) begin
        $error("FAIL  %s reports fail %b", ENGINE_NAMES[e], engine_failed[e]);
        failures++;
      end
    end
    if (unknown_reads > 0) begin
      $error("FAIL  BIST_STATUS read unknown bits %0d times", unknown_reads);
    end
    $display("cycles from the update of start to done at the status synchroniser, %0d further runs", probes);

    if (failures == 0) begin
      $display("BIST FINAL PASS  %0d engines, %0d banks, %s, within %0d cycles", ENGINES, banks.size(),
               march_name, BOUND_CYCLES);
    end else begin
      $display("BIST FINAL FAIL");
    end
    $finish;
  end

endmodule
