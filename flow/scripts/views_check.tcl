# ============================================================================
# views_check.tcl   Hand-off views complete and consistent
# ============================================================================

if { [llength $argv] == 0 } {
  puts stderr "usage: tclsh views_check.tcl LEVEL_FOLDER..."
  exit 2
}

# Nominal voltage and temperature of each corner's cell libraries
set corners {
  slow    {0.63 100}
  typical {0.70 25}
  fast    {0.77 0}
}
# Modes of both grades, as views.mk lists them
set modes {func bist shift}
if { [info exists ::env(VIEWS_MODES)] } {
  set modes $::env(VIEWS_MODES)
}
set estimate {/\* Estimate: *}

set problems 0

proc problem { level text } {
  global problems
  puts "FAIL  $level: $text"
  incr problems
}

proc read_file { path } {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

# Pins of the named macro as {name direction use}
proc lef_pins { text design } {
  set inside 0
  set pin ""
  set sized 0
  set obstructed 0
  set in_obstruction 0
  set pins {}
  foreach line [split $text "\n"] {
    set words [regexp -all -inline {[^\s;]+} $line]
    set first [lindex $words 0]
    if { !$inside } {
      if { $first eq "MACRO" && [lindex $words 1] eq $design } {
        set inside 1
      }
      continue
    }
    if { $first eq "END" && [lindex $words 1] eq $design } {
      break
    }
    if { $pin ne "" } {
      if { $first eq "END" && [lindex $words 1] eq $pin } {
        lappend pins [list $pin [string tolower $direction] $use]
        set pin ""
      } elseif { $first eq "DIRECTION" } {
        set direction [lindex $words 1]
      } elseif { $first eq "USE" } {
        set use [lindex $words 1]
      }
      continue
    }
    if { $first eq "PIN" } {
      set pin [lindex $words 1]
      set direction ""
      set use SIGNAL
    } elseif { $first eq "SIZE" } {
      set sized 1
    } elseif { $first eq "OBS" } {
      set in_obstruction 1
    } elseif { $in_obstruction && $first eq "LAYER" } {
      incr obstructed
    } elseif { $first eq "END" } {
      set in_obstruction 0
    }
  }
  if { !$inside } {
    error "no MACRO $design"
  }
  if { !$sized } {
    error "MACRO $design has no SIZE"
  }
  if { $obstructed == 0 } {
    error "MACRO $design has no obstruction by layer"
  }
  return $pins
}

# Ports of the named module, one entry a bit, as {name direction}
proc verilog_ports { text design } {
  if { ![regexp -indices "\\mmodule\\s+$design\\M" $text found] } {
    error "no module $design"
  }
  set start [lindex $found 1]
  set end [string first "endmodule" $text $start]
  if { $end < 0 } {
    error "module $design has no endmodule"
  }
  set ports {}
  foreach statement [split [string range $text $start $end] ";"] {
    set statement [string trim [regsub -all {\s+} $statement " "]]
    if { ![regexp {^(input|output|inout)\M(?: (?:wire|reg))? ?(?:\[(\d+):(\d+)\])? ?(.*)$} $statement \
           -> direction msb lsb names] } {
      continue
    }
    foreach name [split $names ","] {
      set name [string trim $name]
      if { $msb eq "" } {
        lappend ports [list $name $direction]
        continue
      }
      set step [expr { $msb >= $lsb ? -1 : 1 }]
      for { set bit $msb } { 1 } { incr bit $step } {
        lappend ports [list "$name\[$bit\]" $direction]
        if { $bit == $lsb } {
          break
        }
      }
    }
  }
  return $ports
}

# Library name, nominal corner and the pins of the named cell
proc liberty_view { text design } {
  if { ![regexp {\mlibrary\s*\(\s*"?([^")\s]+)"?\s*\)} $text -> library] } {
    error "no library group"
  }
  set voltage ""
  set temperature ""
  regexp {\mnom_voltage\s*:\s*([-\d.]+)\s*;} $text -> voltage
  regexp {\mnom_temperature\s*:\s*([-\d.]+)\s*;} $text -> temperature
  set start [string first "cell (\"$design\")" $text]
  if { $start < 0 } {
    set start [string first "cell ($design)" $text]
  }
  if { $start < 0 } {
    error "no cell $design"
  }
  set cell [string range $text $start end]
  set pins {}
  foreach {whole name} [regexp -all -inline -indices {\mpin\s*\(\s*"?([^")\s]+)"?\s*\)} $cell] {
    set direction ""
    set after [lindex $whole 1]
    regexp {\A\s*\{\s*direction\s*:\s*(\w+)\s*;} [string range $cell $after+1 $after+200] -> direction
    lappend pins [list [string range $cell {*}$name] $direction]
  }
  set power {}
  foreach {whole name} [regexp -all -inline {\mpg_pin\s*\(\s*"?([^")\s]+)"?\s*\)} $cell] {
    lappend power $name
  }
  return [list $library $voltage $temperature $pins $power]
}

# Names in the first list and not in the second
proc missing { names others } {
  set absent {}
  foreach name $names {
    if { [lsearch -exact -sorted $others $name] < 0 } {
      lappend absent $name
    }
  }
  return $absent
}

# Names in both lists of {name direction} whose directions differ
proc turned { pins others } {
  set directions [dict create {*}[concat {*}$others]]
  set names {}
  foreach pin $pins {
    lassign $pin name direction
    if { [dict exists $directions $name] && [dict get $directions $name] ne $direction } {
      lappend names $name
    }
  }
  return $names
}

proc report_difference { level what names } {
  if { [llength $names] > 0 } {
    set shown [lrange $names 0 7]
    if { [llength $names] > 8 } {
      lappend shown "and [expr { [llength $names] - 8 }] more"
    }
    problem $level "$what [join $shown {, }]"
  }
}

# ----------------------------------------------------------------------------
# Each level
# ----------------------------------------------------------------------------

foreach folder $argv {
  set level [file tail [file normalize $folder]]

  # Files present and not empty
  set files [list $level.gds $level.lef $level.v]
  foreach corner [dict keys $corners] {
    lappend files ${level}_$corner.lib ${level}_$corner.spef
  }
  foreach mode $modes {
    lappend files ${level}_$mode.sdc
  }
  set present {}
  foreach name $files {
    set path [file join $folder $name]
    if { ![file isfile $path] } {
      problem $level "$name is missing"
    } elseif { [file size $path] == 0 } {
      problem $level "$name is empty"
    } else {
      lappend present $name
    }
  }

  # LEF pins and netlist ports
  set signal_pins {}
  set supply_pins {}
  if { "$level.lef" in $present } {
    if { [catch { lef_pins [read_file [file join $folder $level.lef]] $level } pins] } {
      problem $level "$level.lef: $pins"
      set pins {}
    }
    foreach pin $pins {
      lassign $pin name direction use
      if { $use in {POWER GROUND} } {
        lappend supply_pins $name
      } else {
        lappend signal_pins [list $name $direction]
      }
    }
    if { [llength $signal_pins] == 0 } {
      problem $level "$level.lef has no signal pin"
    }
    if { [llength $supply_pins] < 2 } {
      problem $level "$level.lef has [llength $supply_pins] supply pins, not a power and a ground pin"
    }
  }
  set signal_pins [lsort -unique $signal_pins]
  set pin_names [lsort [lmap pin $signal_pins { lindex $pin 0 }]]
  set supply_pins [lsort $supply_pins]

  if { "$level.v" in $present && [llength $signal_pins] > 0 } {
    if { [catch { verilog_ports [read_file [file join $folder $level.v]] $level } ports] } {
      problem $level "$level.v: $ports"
    } else {
      set ports [lsort -unique $ports]
      set port_names [lsort [lmap port $ports { lindex $port 0 }]]
      report_difference $level "$level.v lacks LEF pin" [missing $pin_names $port_names]
      report_difference $level "$level.v has ports that the LEF lacks:" [missing $port_names $pin_names]
      report_difference $level "$level.v and $level.lef differ in the direction of" \
        [turned $ports $signal_pins]
    }
  }

  # Liberty of each corner
  foreach {corner nominal} $corners {
    set name ${level}_$corner.lib
    if { $name ni $present } {
      continue
    }
    set text [read_file [file join $folder $name]]
    if { ![string match $estimate [string range $text 0 [string first "\n" $text]]] } {
      problem $level "$name does not begin with its estimate note"
    }
    if { [catch { liberty_view $text $level } view] } {
      problem $level "$name: $view"
      continue
    }
    lassign $view library voltage temperature pins power
    if { $library ne "${level}_$corner" } {
      problem $level "$name names library $library, not ${level}_$corner"
    }
    lassign $nominal want_voltage want_temperature
    if { ![string is double -strict $voltage] || abs($voltage - $want_voltage) > 1e-6
         || ![string is double -strict $temperature] || abs($temperature - $want_temperature) > 1e-6 } {
      problem $level "$name is at $voltage V and $temperature C, not the $corner corner's $want_voltage V and $want_temperature C"
    }
    if { [llength $signal_pins] > 0 } {
      set pins [lsort -unique $pins]
      set names [lsort [lmap pin $pins { lindex $pin 0 }]]
      report_difference $level "$name lacks LEF pin" [missing $pin_names $names]
      report_difference $level "$name has pins that the LEF lacks:" [missing $names $pin_names]
      report_difference $level "$name and $level.lef differ in the direction of" \
        [turned $pins $signal_pins]
      report_difference $level "$name lacks LEF supply pin" [missing $supply_pins [lsort $power]]
    }
  }

  # Parasitics name the design
  foreach corner [dict keys $corners] {
    set name ${level}_$corner.spef
    if { $name ni $present } {
      continue
    }
    set handle [open [file join $folder $name]]
    set head [read $handle 4096]
    close $handle
    if { ![regexp -line {^\*DESIGN\s+"([^"]+)"} $head -> design] || $design ne $level } {
      problem $level "$name is not the parasitics of $level"
    }
  }

  puts [format "VIEWS %-9s %2d of %d files, %d signal pins, %d supply pins" \
    $level [llength $present] [llength $files] [llength $signal_pins] [llength $supply_pins]]
}

if { $problems > 0 } {
  puts "VIEWS CHECK FAIL  $problems problems"
  exit 1
}
puts "VIEWS CHECK PASS"
