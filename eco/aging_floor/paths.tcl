# ============================================================================
# paths.tcl   Slack into the AGING interval registers
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set pins [get_pins -of_objects [get_cells {u_regs.aging_interval*}] -filter "lib_pin_name == D"]
set report [open $::env(REPORTS_DIR)/eco_paths.txt w]
puts $report [format "%-8s %-4s %10s %10s" corner bits setup_ps hold_ps]
foreach corner $::env(CORNERS) {
  foreach { label low high } { 0-2 0 2 3-15 3 15 } {
    set setup 1e9
    set hold  1e9
    foreach pin $pins {
      regexp {aging_interval\\?\[([0-9]+)\\?\]} [get_full_name $pin] -> bit
      if { $bit < $low || $bit > $high } {
        continue
      }
      set path [find_timing_paths -to $pin -path_delay max -corner $corner]
      set setup [expr { min($setup, [get_property $path slack]) }]
      set path [find_timing_paths -to $pin -path_delay min -corner $corner]
      set hold [expr { min($hold, [get_property $path slack]) }]
    }
    puts $report [format "%-8s %-4s %10.1f %10.1f" $corner $label $setup $hold]
  }
}
close $report
