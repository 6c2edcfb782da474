# ============================================================================
# cts_post.tcl   Timing repair against the built tree
# ============================================================================

# The port budgets count from the mean clock arrival, which the SDC finds
# only once the tree is built, so it is read again here.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Shift paths take hold repair here as well: scan_en is left free, and
# sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
