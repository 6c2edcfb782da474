# ============================================================================
# eco_closure.tcl   Threshold swaps on the routed database
# ============================================================================

# The last few setup misses of a routed level are mended by swapping cells
# on their paths to a faster threshold voltage. A swap keeps the cell's
# footprint and pins, so no wire changes and no routing is redone. Hold at
# the fast corner must stay met, or the stage fails.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc

# The top's M8 and M9 get their resistance before extraction
if { [info exists ::env(PRE_FINAL_REPORT_TCL)] && $::env(PRE_FINAL_REPORT_TCL) ne "" } {
  source $::env(PRE_FINAL_REPORT_TCL)
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Extracted wires at each corner
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/6_eco_closure.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

proc slacks { } {
  return [list [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
            [worst_slack -min -corner fast]]
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

lassign [slacks] setup_before tns_before hold_before
set swapped 0
if { $setup_before < $::env(ECO_SETUP_MARGIN) } {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -setup -sequence vt_swap -skip_last_gasp -setup_margin $::env(ECO_SETUP_MARGIN)
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters $name] } {
      utl::error FLW 981 "the swaps added $name"
    }
    if { [dict get $masters $name] ne [[$inst getMaster] getName] } {
      incr swapped
    }
  }
}
lassign [slacks] setup_after tns_after hold_after

set report [open $::env(REPORTS_DIR)/6_eco_closure.txt w]
puts $report [format "%-8s %10s %10s %10s" stage setup_ps tns_ps hold_ps]
puts $report [format "%-8s %10.1f %10.1f %10.1f" before $setup_before $tns_before $hold_before]
puts $report [format "%-8s %10.1f %10.1f %10.1f" after $setup_after $tns_after $hold_after]
puts $report "cells swapped: $swapped"
close $report
utl::info FLW 980 [format "ECO swaps: %d cells, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
  $swapped $setup_before $setup_after $hold_before $hold_after]

if { $hold_after < 0 } {
  utl::error FLW 982 [format "hold at the fast corner is %.1f ps after the swaps" $hold_after]
}

file delete $spef
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
