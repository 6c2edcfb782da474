# ============================================================================
# synth.tcl   gatesyn script for one level on ASAP7
# ============================================================================

# Options, then the RTL files
set settings [dict create -threads 1 -reset {} -box {}]
while {[string match -* [lindex $argv 0]]} {
  set argv [lassign $argv key value]
  dict lappend settings $key $value
}
set sources $argv
set top     [lindex [dict get $settings -top] end]
set sdc     [lindex [dict get $settings -sdc] end]
set out_dir [lindex [dict get $settings -out] end]

set platform $::env(FLOW_HOME)/platforms/asap7

# ============================================================================
# Libraries
# ============================================================================

# RVT and LVT at the slow corner. SLVT is left to the layout's repair,
# which swaps it in only on paths that miss the clock.
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT} {
  read_liberty [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
}

# Macros come last because the first library sets the time unit
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_256x32.lef

# DFFHQx4 has Q where the scan flop has only QN, and the fractional drive
# strengths crowd the pins. Scan flops are placed by the flow.
set_dont_use {DFFHQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ============================================================================
# Registers
# ============================================================================

# Every register of the RTL keeps its flop and polarity, so sign-off and
# equivalence checking can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs [dict get $settings -reset]

# ============================================================================
# Design
# ============================================================================

set read_options [list -top $top]
foreach box [dict get $settings -box] {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$sources

read_sdc -read_dir /opt/signoff $sdc

# ============================================================================
# Build
# ============================================================================

# Paths between registers are built 5% short of the period, which leaves
# room for the wires and the clock skew that placement adds.
set_layout_estimate -figures {derate 0.05}

set_thread_count [lindex [dict get $settings -threads] end]
synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v

# ============================================================================
# Reports
# ============================================================================

report_results               > $out_dir/results.txt
report_cell_usage -flat      > $out_dir/cells.txt
report_checks -path_count 50 > $out_dir/paths.txt
report_estimate              > $out_dir/estimate.txt

# Counts for the run record, from the netlist as written
set channel [open $out_dir/$top.v]
set netlist [read $channel]
close $channel
set cells [regexp -all -line {^\s+[A-Za-z]\w*_ASAP7_75t_[A-Z]+\s} $netlist]
set flops [regexp -all -line {^\s+(DFF|SDF)\w*_ASAP7_75t_[A-Z]+\s} $netlist]
set slvt  [regexp -all -line {^\s+\w+_ASAP7_75t_SL\s} $netlist]
set macros [regexp -all -line {^\s+(fakeram\w*|egs_\w+)\s} $netlist]

set channel [open $out_dir/summary.txt w]
puts $channel [format "%-24s %s" design $top]
puts $channel [format "%-24s %d" cells $cells]
puts $channel [format "%-24s %d" flops $flops]
puts $channel [format "%-24s %d" macros $macros]
puts $channel [format "%-24s %.1f" slvt_percent [expr {100.0 * $slvt / max($cells, 1)}]]
puts $channel [format "%-24s %.1f" worst_slack_ps [worst_slack -max]]
puts $channel [format "%-24s %.1f" total_negative_slack_ps [total_negative_slack -max]]
close $channel
