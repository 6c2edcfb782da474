# ============================================================================
# ir_tables.tcl   Power table and node voltages of the drop runs
# ============================================================================

# Sign-off's power table of the workload: instance name to cell and watts
proc read_power_table { path } {
  if { ![file exists $path] } {
    error "no power table at $path"
  }
  set table [open $path]
  gets $table header
  if { $header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w" } {
    error "unexpected header in $path: $header"
  }
  set powers [dict create]
  while { [gets $table line] >= 0 } {
    set fields [split $line \t]
    if { [llength $fields] != 6 || ![string is double -strict [lindex $fields 5]] } {
      error "unparsed line in $path: $line"
    }
    dict set powers [string map {\\ {}} [lindex $fields 0]] [list [lindex $fields 1] [lindex $fields 5]]
  }
  close $table
  if { [dict size $powers] == 0 } {
    error "no rows in $path"
  }
  return $powers
}

# The solver's voltage file: a list of instance, location and drop in V
proc read_node_drops { path net supply } {
  set csv [open $path]
  gets $csv header
  if { ![string match Instance,* $header] } {
    error "unexpected header in $path: $header"
  }
  set nodes {}
  while { [gets $csv line] >= 0 } {
    set fields [split $line ,]
    if { [llength $fields] != 6 } {
      error "unparsed line in $path: $line"
    }
    lassign $fields name terminal layer x y volts
    set drop [expr { $net eq "VDD" ? $supply - $volts : $volts }]
    lappend nodes [list [string map {\\ {}} $name] $x $y $drop]
  }
  close $csv
  if { [llength $nodes] == 0 } {
    error "no node in $path"
  }
  return $nodes
}
