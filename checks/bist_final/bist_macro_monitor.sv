// ============================================================================
// bist_macro_monitor.sv   March elements seen at one SRAM macro's pins
// ============================================================================

module bist_macro_monitor
  import bist_final_pkg::*;
#(
  parameter string MACRO = "",
  parameter int    WIDTH = 64
) (
  input logic             clk,
  input logic             ce,
  input logic             we,
  input logic [7:0]       addr,
  input logic [WIDTH-1:0] wdata,
  input logic [WIDTH-1:0] rdata
);

  string bank;

  // Access waiting for its read data
  bit         pending;
  bit         pending_write;
  logic [7:0] pending_addr;
  string      pending_bit;

  // Visit: the accesses to one word in one element
  bit         visit_open;
  bit         visit_wrote;
  logic [7:0] visit_addr;
  string      visit_ops;

  // Element: visits with the same operations, one word apart
  bit         element_open;
  string      element_ops;
  int         element_step;
  int         element_visits;
  logic [7:0] element_first;
  logic [7:0] element_last;

  bit         was_recording;

  initial begin
    bank = bank_name($sformatf("%m"));
    banks[bank] = '{macro: MACRO, march: "", reads: 0, writes: 0, faults: 0,
                    first_cycle: -1, last_cycle: -1};
  end

  // A word's value: the bit that most of it holds
  function automatic string word_bit(logic [WIDTH-1:0] word);
    if ($isunknown(word)) begin
      return "x";
    end
    return ($countones(word) * 2 > WIDTH) ? "1" : "0";
  endfunction

  // ==========================================================================
  // Elements
  // ==========================================================================

  task automatic close_element();
    string name;

    if (!element_open) begin
      return;
    end
    element_open = 1'b0;
    if (element_step == -1) begin
      name = {"down ", element_ops};
    end else begin
      name = {"up ", element_ops};
    end
    if (element_visits != 256 || element_first != (element_step == -1 ? 8'd255 : 8'd0)) begin
      name = $sformatf("%s (%0d words from %0d)", name, element_visits, element_first);
      banks[bank].faults++;
    end
    banks[bank].march = (banks[bank].march == "") ? name : {banks[bank].march, ", ", name};
  endtask

  task automatic close_visit();
    if (!visit_open) begin
      return;
    end
    visit_open = 1'b0;
    if (element_open && visit_ops == element_ops &&
        (element_visits == 1 ? (visit_addr == element_last + 8'd1 || visit_addr == element_last - 8'd1)
                             : visit_addr == element_last + 8'(element_step))) begin
      if (element_visits == 1) begin
        element_step = (visit_addr == element_last + 8'd1) ? 1 : -1;
      end
      element_visits++;
      element_last = visit_addr;
    end else begin
      close_element();
      element_open   = 1'b1;
      element_ops    = visit_ops;
      element_step   = 1;
      element_visits = 1;
      element_first  = visit_addr;
      element_last   = visit_addr;
    end
  endtask

  // A read after a write to the same word opens a new visit, as at the
  // turn between two elements on the same end word.
  task automatic add_access(bit write, logic [7:0] address, string value);
    string operation = {write ? "w" : "r", value};

    if (visit_open && address == visit_addr && !(visit_wrote && !write)) begin
      visit_ops   = {visit_ops, " ", operation};
      visit_wrote = visit_wrote || write;
    end else begin
      close_visit();
      visit_open  = 1'b1;
      visit_wrote = write;
      visit_addr  = address;
      visit_ops   = operation;
    end
  endtask

  // ==========================================================================
  // Pins
  // ==========================================================================

  // Sampled at the falling edge, clear of the netlist's own edge ordering.
  // The inputs then hold the next access and rd_out the last one's data.
  always @(negedge clk) begin
    if (recording) begin
      if (!was_recording) begin
        banks[bank] = '{macro: MACRO, march: "", reads: 0, writes: 0, faults: 0,
                        first_cycle: -1, last_cycle: -1};
        pending      = 1'b0;
        visit_open   = 1'b0;
        element_open = 1'b0;
      end

      if (pending) begin
        add_access(pending_write, pending_addr, pending_write ? pending_bit : word_bit(rdata));
        pending = 1'b0;
      end

      if ($isunknown(ce)) begin
        banks[bank].faults++;
      end else if (ce) begin
        if ($isunknown({we, addr})) begin
          banks[bank].faults++;
        end else begin
          pending       = 1'b1;
          pending_write = we;
          pending_addr  = addr;
          pending_bit   = word_bit(wdata);
          if (we) begin
            banks[bank].writes++;
          end else begin
            banks[bank].reads++;
          end
          if (banks[bank].first_cycle < 0) begin
            banks[bank].first_cycle = cycle;
          end
          banks[bank].last_cycle = cycle;
        end
      end
    end else if (was_recording) begin
      close_visit();
      close_element();
    end
    was_recording = recording;
  end

endmodule
