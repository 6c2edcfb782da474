# ============================================================================
# final_corners.tcl   Routed timing of each corner on extracted wires
# ============================================================================

# The stock report reads the extracted parasitics once, which leaves the
# fast corner's hold a few picoseconds off. Each corner reads them here.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Functional mode as sign-off sees it, with scan_en held at 0
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set report [open $::env(REPORTS_DIR)/6_corners.txt w]
puts $report [format "%-8s %10s %10s %10s %10s" corner setup_ps tns_ps hold_ps hold_tns_ps]
foreach corner $::env(CORNERS) {
  set line [format "%-8s %10.1f %10.1f %10.1f %10.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  puts $report $line
  utl::info FLW 970 $line
}
close $report

report_checks -path_delay max -group_path_count 20 -format end \
  > $::env(REPORTS_DIR)/6_setup_ends.txt
report_checks -path_delay min -group_path_count 20 -format end \
  > $::env(REPORTS_DIR)/6_hold_ends.txt
