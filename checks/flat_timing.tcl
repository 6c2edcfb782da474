# ============================================================================
# flat_timing.tcl   Setup and hold across the hierarchy, one corner a session
# ============================================================================

# Sign-off times each level on its own and the top through the partition's
# Liberty view, so a path that crosses the partition's boundary is timed
# only by that view's arcs and budgets. Here both levels' final netlists
# are linked flat, with each level's extraction at the corner, and the
# top's SDC of each mode is read as sign-off reads it. Run through the
# router, one session for each corner; checks/checks.mk sets the inputs
# (see flat_load.tcl).
#
# Printed for each mode, in this form:
#   FLAT <corner> <mode> setup_ps S tns_ps T hold_ps H hold_tns_ps U PASS|FAIL
#   PATH <corner> <mode> setup|hold <class> <slack_ps> <start> -> <end>
# where class is crossing (through a pin of a partition instance), an
# instance name (all of its pins inside that partition) or top (none inside
# a partition). The last line is FLAT TIMING PASS or FLAT TIMING FAIL.
# Exit 1 on any negative slack, missing input, input that can't be read or
# input of another speed grade.

namespace eval flat {
  variable title "FLAT TIMING"
}
source [file join [file dirname [file normalize [info script]]] flat_load.tcl]

# Paths scanned for the worst one of a class that other paths may hide
set scan 50

# The data pins of a path, from its startpoint to its endpoint. The path's
# own pins are taken, and cut at the startpoint, because the router's path
# points can be gone by the time they are read.
proc point_pins { path_end } {
  set start [get_full_name [get_property $path_end startpoint]]
  set pins {}
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    set pins [linsert $pins 0 $name]
    if { $name eq $start } {
      return $pins
    }
  }
  error "the path to [lindex $pins end] does not pass its startpoint $start"
}

# The levels that a path's pins lie in
proc levels { path_end } {
  set found {}
  foreach pin [point_pins $path_end] {
    if { [get_ports -quiet $pin] ne "" } {
      dict set found top 1
    } else {
      dict set found [flat::level_of $pin] 1
    }
  }
  return [dict keys $found]
}

proc describe { path_end } {
  set pins [point_pins $path_end]
  format "%s -> %s" [lindex $pins 0] [lindex $pins end]
}

# The worst path of a class, or {} if the search finds none
proc worst_of { side class } {
  global scan
  set args [list -path_delay $side -sort_by_slack -endpoint_path_count 1]
  if { $class eq "crossing" } {
    set ends [sta::find_timing_paths {*}$args -group_path_count 1 -through $::boundary]
    return [lindex $ends 0]
  }
  if { $class eq "top" } {
    set from [concat $::top_cells [all_inputs]]
    set to [concat $::top_cells [all_outputs]]
  } else {
    set from [get_cells $class/*]
    set to $from
  }
  foreach path_end [sta::find_timing_paths {*}$args -group_path_count $scan -from $from -to $to] {
    if { [levels $path_end] eq [list $class] } {
      return $path_end
    }
  }
  return {}
}

# Endpoints below zero, each counted once in the class of its worst path
proc failing_by_class { side } {
  set counts {}
  foreach path_end [sta::find_timing_paths -path_delay $side -slack_max 0 -sort_by_slack \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    set found [levels $path_end]
    dict incr counts [expr { [llength $found] > 1 ? "crossing" : [lindex $found 0] }]
  }
  return $counts
}

proc time_mode { mode } {
  set corner $::flat::corner
  set out [flat::env FLAT_OUT]
  set started [clock milliseconds]
  if { ![flat::load_mode $mode] } {
    puts "  $corner $mode not timed: an input is of another speed grade"
    return
  }
  report_references
  set ::boundary [get_pins [lmap instance $::flat::instances { string cat $instance /* }]]
  set ::top_cells [get_cells -quiet * -filter "is_hierarchical == false"]

  set setup [worst_slack -max]
  set setup_tns [total_negative_slack -max]
  set hold [worst_slack -min]
  set hold_tns [total_negative_slack -min]
  set verdict [expr { $setup < 0 || $hold < 0 ? "FAIL" : "PASS" }]
  puts [format "FLAT %s %s setup_ps %.1f tns_ps %.1f hold_ps %.1f hold_tns_ps %.1f %s" \
          $corner $mode $setup $setup_tns $hold $hold_tns $verdict]

  foreach side {max min} word {setup hold} {
    set report $out/${corner}_${mode}_$word.rpt
    set handle [open $report w]
    puts $handle "Flat $word paths, $mode mode, $corner corner: the worst of each class"
    close $handle
    foreach class [concat crossing $::flat::instances top] {
      set path_end [worst_of $side $class]
      if { $path_end eq "" } {
        puts [format "PATH %s %s %s %-8s none found" $corner $mode $word $class]
        continue
      }
      puts [format "PATH %s %s %s %-8s %7.1f %s" $corner $mode $word $class \
              [get_property $path_end slack] [describe $path_end]]
      set handle [open $report a]
      puts $handle "\n==== $class"
      close $handle
      report_path_end $path_end $side $report
    }
    set slack [expr { $side eq "max" ? $setup : $hold }]
    if { $slack < 0 } {
      set counts [failing_by_class $side]
      set parts [lmap {class count} $counts { string cat "$class $count" }]
      flat::problem [format "%s %s %s: worst slack %.1f ps; failing endpoints by class: %s" \
                       $corner $mode $word $slack [join $parts ", "]]
    }
  }

  # Registers that no clock reaches, and endpoints that nothing times, would
  # hide paths from the figures above
  with_output_to_variable text { check_setup -no_clock -unconstrained_endpoints }
  set text [string trim $text]
  if { $text ne "" } {
    foreach line [split $text \n] {
      puts "  note: $line"
    }
  }
  puts [format "  %s %s timed in %.1f s" $corner $mode [expr { ([clock milliseconds] - $started) / 1000.0 }]]
}

# The path as report_checks prints it, pinned to the same pins, with the
# clock paths expanded
proc report_path_end { path_end side file } {
  set pins [point_pins $path_end]
  set args [list -path_delay $side -format full_clock_expanded -fields {slew cap net} -digits 1 \
              -from [lindex $pins 0] -to [lindex $pins end]]
  foreach pin [lrange $pins 1 end-1] {
    lappend args -through $pin
  }
  with_output_to_variable text { report_checks {*}$args }
  set handle [open $file a]
  puts $handle $text
  close $handle
}

# The register that the port budgets count from, as the SDC's helper chose
# it (at_mean_arrival, kept by the SDC in a global variable), with its early
# and late arrival: the router times each budget against that register's
# clock path with the SDC's derates (a setup check at an output against its
# early arrival), where the helper meant the mean of the two.
proc report_references {} {
  set seen {}
  foreach name [lsort [info globals]] {
    if { ![info exists ::$name] || [array exists ::$name] } {
      continue
    }
    set words [set ::$name]
    if { [catch { llength $words }] || [lindex $words 0] ne "-clock"
         || [set at [lsearch -exact $words -reference_pin]] < 0 } {
      continue
    }
    set clock [lindex $words 1]
    set pin [lindex $words $at+1]
    if { [dict exists $seen $clock] } {
      continue
    }
    dict set seen $clock 1
    if { [catch { with_output_to_variable text { report_arrival -digits 1 $pin } }] } {
      continue
    }
    if { [regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
      puts [format "  reference of %s budgets: %s early %.1f late %.1f ps" $clock \
              [get_full_name $pin] $early $late]
    }
  }
}

proc main {} {
  flat::setup
  puts "flat timing at the $::flat::corner corner, modes [join [dict keys $::flat::modes] {, }]"
  puts "  top $::env(FLAT_TOP), partition $::env(FLAT_PORT) under $::env(FLAT_INSTANCES)"
  foreach mode [dict keys $::flat::modes] {
    time_mode $mode
  }
}

flat::finish main
