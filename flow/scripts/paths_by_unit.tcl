# ============================================================================
# paths_by_unit.tcl   Failing setup paths grouped by unit
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(PATHS_STAGE)
load_design $stage.odb $stage.sdc

# Behind the tree the stage's SDC leaves scan_en free for hold repair. The
# functional SDC is read again, with the clocks propagated.
if { [string index $stage 0] >= 4 } {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}
# A globally routed stage is routed again, as the flow did, so that
# its wires give the parasitics.
if { [string match 5_1_grt* $stage] } {
  source $::env(FASTROUTE_TCL)
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set summary $::env(REPORTS_DIR)/$::env(PATHS_STAGE)_paths.txt
report_checks -path_delay max -group_path_count 5000 -slack_max $::env(PATHS_SLACK) -format summary > $summary

# A unit is the first two levels of an instance name, or a port's name
# without its bit.
proc unit_of { point kind } {
  set name [regsub -all {\\} [lindex [split $point /] 0] {}]
  if { $kind in {input output} } {
    return "port [regsub {\[\d+\]$} $name {}]"
  }
  set parts [split $name .]
  if { [llength $parts] > 2 } {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

set groups {}
set handle [open $summary]
foreach line [split [read $handle] "\n"] {
  if { ![regexp {^(\S+) \(([^)]*)\)\s+(\S+) \(([^)]*)\)\s+(-?[\d.]+)$} $line -> start start_kind end end_kind slack] } {
    continue
  }
  set key [list [unit_of $start $start_kind] [unit_of $end $end_kind]]
  if { ![dict exists $groups $key] } {
    dict set groups $key [list 0 $slack $start $end]
  }
  lassign [dict get $groups $key] count worst first_start first_end
  if { $slack < $worst } {
    set worst $slack
    set first_start $start
    set first_end $end
  }
  dict set groups $key [list [incr count] $worst $first_start $first_end]
}
close $handle

set rows {}
dict for {key value} $groups {
  lappend rows [concat $key $value]
}
set report [open $::env(REPORTS_DIR)/$::env(PATHS_STAGE)_units.txt w]
puts $report [format "%-34s %-34s %6s %9s  %s" from to paths worst_ps "worst endpoint"]
foreach row [lsort -real -index 3 $rows] {
  lassign $row from to count worst start end
  puts $report [format "%-34s %-34s %6d %9.1f  %s" $from $to $count $worst $end]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/$::env(PATHS_STAGE)_units.txt]
