// ============================================================================
// bist_final_pkg.sv   Shared state of the BIST benches and monitors
// ============================================================================

package bist_final_pkg;

  typedef struct {
    string  macro;
    string  march;
    int     reads;
    int     writes;
    int     faults;
    longint first_cycle;
    longint last_cycle;
  } bank_record_t;

  // Set by the bench while an engine runs, read by every monitor
  bit           recording = 1'b0;
  longint       cycle     = 0;
  longint       started   = 0;
  bank_record_t banks [string];

  // Bank path without the bench, the monitor and escapes
  function automatic string bank_name(string path);
    string name = "";
    int    first = 0;
    int    dots  = 0;

    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == ".") begin
        dots++;
        if (dots == 2) begin
          first = i + 1;
        end
      end
    end
    for (int i = first; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") begin
        name = {name, string'(path[i])};
      end
    end
    if (name.len() > 15 && name.substr(name.len() - 15, name.len() - 1) == ".u_bist_monitor") begin
      name = name.substr(0, name.len() - 16);
    end
    return name;
  endfunction

  // Engine of a bank: the partition instance it lies in, else the top
  function automatic string engine_of(string bank, string outside);
    for (int i = 0; i + 6 < bank.len(); i++) begin
      if (bank.substr(i, i + 5) == "u_port" && bank[i + 6] inside {["0":"9"]}) begin
        return {"port", string'(bank[i + 6])};
      end
    end
    return outside;
  endfunction

  // Accesses of one word in a March: its read and write operations
  function automatic int march_operations(string march);
    int operations = 0;

    for (int i = 0; i + 1 < march.len(); i++) begin
      if ((march[i] == "r" || march[i] == "w") && march[i + 1] inside {"0", "1"} &&
          (i == 0 || march[i - 1] == " ")) begin
        operations++;
      end
    end
    return operations;
  endfunction

  function automatic int engine_banks(string engine, string outside);
    int count = 0;

    foreach (banks[bank]) begin
      if (engine_of(bank, outside) == engine) begin
        count++;
      end
    end
    return count;
  endfunction

  // ==========================================================================
  // Bank report
  // ==========================================================================

  function automatic string pad(string text, int width);
    while (text.len() < width) begin
      text = {text, " "};
    end
    return text;
  endfunction

  // Every bank must have seen the RTL's March, each element over all 256
  // words. Returns the number of banks that did not.
  function automatic int report_banks(string outside, string march);
    int failures = 0;
    int expected = 256 * march_operations(march);

    foreach (banks[bank]) begin
      bank_record_t record = banks[bank];

      $display("bank   %s %s %s %5d accesses  cycles %0d to %0d  %s",
               pad(engine_of(bank, outside), 6), pad(bank, 40), pad(record.macro, 16),
               record.reads + record.writes, record.first_cycle - started, record.last_cycle - started,
               record.march);
      if (record.reads + record.writes == 0) begin
        $error("FAIL  %s saw no access while the engines ran", bank);
        failures++;
      end else if (record.march != march || record.faults != 0 ||
                   record.reads + record.writes != expected) begin
        $error("FAIL  %s saw %0d accesses in the elements %s, the RTL gives %0d in %s",
               bank, record.reads + record.writes, record.march, expected, march);
        failures++;
      end
    end
    return failures;
  endfunction

endpackage
