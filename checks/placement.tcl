# ============================================================================
# placement.tcl   Placed design: constraints, macros and supplies
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# A test case damages the loaded design here to show that each check fails.
if { [info exists ::env(CHECK_DAMAGE)] } {
  source $::env(CHECK_DAMAGE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc report_item { name problems } {
  global passed failed
  if { [llength $problems] == 0 } {
    puts "PASS  $name"
    incr passed
    return
  }
  puts "FAIL  $name: [llength $problems] found"
  foreach problem [lrange $problems 0 9] {
    puts "        $problem"
  }
  incr failed
}

proc um { value } {
  global dbu
  format %.3f [expr { $value / double($dbu) }]
}

# Every item runs even when an earlier one crashed, and a crash fails it.
proc run_item { name body } {
  if { [catch { uplevel 1 $body } message] } {
    report_item $name [list "could not run: $message"]
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

run_item constrained {
  set report $::env(OBJECTS_DIR)/check_setup.txt
  check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report
  set handle [open $report]
  set problems {}
  foreach line [split [read $handle] "\n"] {
    # Library messages that the first timing update prints land here too.
    if { ![regexp {^\s*$|^\[(INFO|WARNING) } $line] } {
      lappend problems [string trim $line]
    }
  }
  close $handle
  report_item constrained $problems
}

# The SDC is read again while the log is captured, so that any of its
# object queries that matches nothing shows up.
run_item matched {
  set capture $::env(OBJECTS_DIR)/check_sdc.log
  log_begin $capture
  read_sdc $::env(FLOW_SDC)
  log_end
  set handle [open $capture]
  set problems [lsearch -all -inline -regexp [split [read $handle] "\n"] \
    {not found|does nothing|matches nothing|ignored}]
  close $handle
  report_item matched $problems
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

run_item macros {
  set problems {}
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set master [$inst getMaster]
    set box [$inst getBBox]
    if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
      lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
         [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      lappend problems "$name at ([um [$box xMin]] [um [$box yMin]]) leaves the core"
    }
    lassign [$inst getLocation] x y
    if { $x % $grid != 0 || $y % $grid != 0 } {
      lappend problems "$name at ([um $x] [um $y]) is off the manufacturing grid"
    }
    set allowed {R0}
    if { [$master getSymmetryX] } { lappend allowed MX }
    if { [$master getSymmetryY] } { lappend allowed MY }
    if { [$master getSymmetryX] && [$master getSymmetryY] } { lappend allowed R180 }
    if { [$master getSymmetryR90] } { lappend allowed R90 R270 MXR90 MYR90 }
    if { [$inst getOrient] ni $allowed } {
      lappend problems "$name is [$inst getOrient], its LEF allows $allowed"
    }
  }
  for { set i 0 } { $i < [llength $macros] } { incr i } {
    for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
      set a [[lindex $macros $i] getBBox]
      set b [[lindex $macros $j] getBBox]
      if { [$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] &&
           [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin] } {
        lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  report_item macros $problems
}

run_item legal {
  set problems {}
  if { [catch { check_placement -verbose } message] } {
    lappend problems $message
  } elseif { [string is integer -strict $message] && $message > 0 } {
    lappend problems "$message placement violations"
  }
  report_item legal $problems
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

run_item supplies {
  set problems {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type ni {POWER GROUND} } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
      } elseif { [$net getSigType] ne $type } {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    if { [llength [$net getBTerms]] == 0 } {
      lappend problems "[$net getName] has no pin to feed it"
    }
    if { [catch { check_power_grid -net [$net getName] } message] } {
      lappend problems "[$net getName]: $message"
    }
  }
  report_item supplies $problems
}

puts "placement check: $passed passed, $failed failed"
if { $failed > 0 } {
  exit 1
}
