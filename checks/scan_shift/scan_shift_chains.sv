// ============================================================================
// scan_shift_chains.sv   Shift test of the scan chains of one clock
// ============================================================================

`timescale 1ns/1ps

module scan_shift_chains #(
  parameter string DOMAIN     = "clk",
  parameter int    CHAINS     = 7,
  parameter int    FIRST_BIT  = 0,
  parameter int    MAX_LENGTH = 1200
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // A phase shifts past the longest legal chain, so a chain that is cut or
  // too long shows as unknown or silent rather than as a short chain.
  localparam int WINDOW       = MAX_LENGTH + 64;
  localparam int PATTERN_BITS = 128;

  int length [CHAINS];
  int failures;

  initial begin
    scan_in  = '0;
    failures = 0;
  end

  function automatic void fail(int chain, string message);
    $error("FAIL  scan chain %0d (%s): %s", FIRST_BIT + chain, DOMAIN, message);
    failures++;
  endfunction

  // The pattern is 0011 repeated. The scan flop drives QN only, so each
  // stage inverts and the output carries the parity of the chain length.
  function automatic logic pattern_bit(int shift);
    return logic'((shift >> 1) & 1);
  endfunction

  task automatic run(output int total);
    logic [CHAINS-1:0] level;
    logic [CHAINS-1:0] sample;
    int                extra [CHAINS];
    int                unknown [CHAINS];
    int                mismatches [CHAINS];
    int                longest;

    // Flush
    scan_in = '0;
    repeat (WINDOW) @(negedge clk);
    level = scan_out;

    // Walking one
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain]  = 0;
      extra[chain]   = 0;
      unknown[chain] = 0;
    end
    scan_in = '1;
    for (int shift = 1; shift <= WINDOW; shift++) begin
      @(negedge clk);
      scan_in = '0;
      sample = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ($isunknown(sample[chain])) begin
          unknown[chain]++;
        end else if (sample[chain] !== level[chain]) begin
          if (length[chain] == 0) begin
            length[chain] = shift;
          end else begin
            extra[chain]++;
          end
        end
      end
    end

    // Judge the flush and the walking one
    total   = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(level[chain])) begin
        fail(chain, $sformatf("output unknown after %0d shifts of 0, so the chain is open or too long", WINDOW));
        length[chain] = 0;
        continue;
      end
      if (unknown[chain] > 0) begin
        fail(chain, $sformatf("output unknown in %0d of %0d shifts of the walking one", unknown[chain], WINDOW));
        length[chain] = 0;
        continue;
      end
      if (length[chain] == 0) begin
        fail(chain, $sformatf("walking one not seen within %0d shifts", WINDOW));
        continue;
      end
      if (extra[chain] > 0) begin
        fail(chain, $sformatf("walking one seen at shift %0d and %0d more times", length[chain], extra[chain]));
      end
      if (level[chain] !== logic'(length[chain] & 1)) begin
        fail(chain, $sformatf("flushed output %b does not fit %0d inverting stages", level[chain], length[chain]));
      end
      if (length[chain] > MAX_LENGTH) begin
        fail(chain, $sformatf("%0d flops, over %0d", length[chain], MAX_LENGTH));
      end
      total   += length[chain];
      longest  = (length[chain] > longest) ? length[chain] : longest;
    end

    // Pattern
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
    end
    for (int shift = 0; shift < longest + PATTERN_BITS; shift++) begin
      scan_in = {CHAINS{pattern_bit(shift)}};
      @(negedge clk);
      sample = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && shift + 1 >= length[chain]) begin
          if (sample[chain] !== (pattern_bit(shift + 1 - length[chain]) ^ logic'(length[chain] & 1))) begin
            mismatches[chain]++;
          end
        end
      end
    end
    scan_in = '0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] > 0) begin
        fail(chain, $sformatf("0011 pattern differs in %0d of the last %0d shifts", mismatches[chain],
                              longest + PATTERN_BITS + 1 - length[chain]));
      end else if (length[chain] > 0) begin
        $display("chain %2d  %4d flops  %s", FIRST_BIT + chain, length[chain], DOMAIN);
      end
    end
  endtask

endmodule
