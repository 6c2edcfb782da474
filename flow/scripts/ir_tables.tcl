# ============================================================================
# ir_tables.tcl   Power table and node voltages of the drop runs
# ============================================================================

# Each table must sit in the power folder of the sign-off run named with
# it, whose report.json holds that name, so that a table of another speed
# grade is refused. Every table is looked at before the run stops.
# pairs: table path, run name, ...
proc check_power_runs { pairs } {
  set script {import json, sys; print(json.load(open(sys.argv[1]))["name"])}
  set wrong 0
  foreach {path run} $pairs {
    set report [file join [file dirname [file dirname $path]] report.json]
    if { ![file exists $report] } {
      puts "FAIL  power table in no sign-off run, not $run: no $report"
      incr wrong
    } elseif { [catch { exec python3 -c $script $report } name] } {
      puts "FAIL  power table of an unnamed sign-off run, not $run: $report: $name"
      incr wrong
    } elseif { $name ne $run } {
      puts "FAIL  power table of the sign-off run $name, not $run: $path"
      incr wrong
    }
  }
  if { $wrong } {
    error "a power table is not of the sign-off run named with it"
  }
}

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
