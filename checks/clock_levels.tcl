# ============================================================================
# clock_levels.tcl   Clock insertion delay across the levels, one corner a session
# ============================================================================

# Sign-off's clock figures count each level's own registers only: the top's
# leave out the SRAMs' pins and every register behind a partition's clock
# pin. On the flat load of flat_load.tcl, in the first mode of FLAT_MODES,
# this gathers the arrival of each clock of FLAT_CLOCKS at every sink,
# grouped as top flops, top SRAM clock pins, and the flops and SRAM clock
# pins of each partition instance.
#
# A sink's insertion delay is taken as sign-off takes it: midway between
# its early and late arrival, less the time of the clock's edge that
# reaches it, with the SDC's derates.
#
# Bar. Sign-off's clocks check holds, at every corner, each register on a
# port path within max(5% of the period, 30 ps) of the mean insertion delay
# of the level's registers (the ASAP7 bar; macros are left out of the mean
# and of the check). Here the whole hierarchy is one level, whose ports are
# the chip's ports and the pins of each partition instance, so:
#   - every flop on a path through a chip port or a partition's pin lies
#     within the bar of the mean over all flops of all levels;
#   - so does the mean of each group of flops, which is where a partition
#     whose tree is offset from the top's shows whole.
# For clk at 1120 ps the bar is 56 ps, at 1000 ps 50 ps, and for hclk at
# 2000 ps 100 ps. SRAM clock pins are reported, with their offset, and not
# held, as in sign-off.
#
# Printed per clock, the offset of a group being its mean less the mean of
# all flops, and between_groups the largest gap between two groups' means:
#   CLOCK <corner> <clock> <group> n N min_ps A mean_ps B max_ps C spread_ps D offset_ps E
#   CLOCK <corner> <clock> all n N min_ps A mean_ps B max_ps C spread_ps D between_groups_ps F
#   CLOCK <corner> <clock> flops n N min_ps A mean_ps B max_ps C spread_ps D
#   CLOCK <corner> <clock> bar_ps G worst_group <group> E worst_port_flop <pin> H PASS|FAIL
#
# Levels. The mean arrival at a partition instance's port registers and
# the mean at the top registers they exchange data with must differ by at
# most 30 ps, at every corner and at both grades. A pin of the instance
# counts for a clock when that clock's registers lie at both ends of a path
# through it, the instance's flops on one side and the top's flops or SRAMs
# on the other. Flops of another partition and chip ports are no end, and
# paths into asynchronous set and clear pins are left out.
#
# Top registers are the top's flops only, because sign-off and the port
# budgets count registers without macros. The SRAM clock pins at those
# ends are printed and not held. The clock at the instance's clock pin
# must pair at least one pin, and another clock is measured only where a
# pin pairs. Printed per instance and clock, with D = A - B and T = A - S:
#   CLOCK <corner> <clock> levels <instance> port_n N port_mean_ps A top_n M top_mean_ps B difference_ps D bar_ps 30.0 PASS|FAIL
#   CLOCK <corner> <clock> level_srams <instance> n K mean_ps S difference_ps T
# and last CLOCK LEVELS PASS or CLOCK LEVELS FAIL. Exit 1 on a failure.

namespace eval flat {
  variable title "CLOCK LEVELS"
}
source [file join [file dirname [file normalize [info script]]] flat_load.tcl]

proc stats { values } {
  set total 0.0
  foreach value $values {
    set total [expr { $total + $value }]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list [llength $values] $low [expr { $total / [llength $values] }] $high [expr { $high - $low }]
}

# {pin delay} of every register clock pin that the clock reaches on a
# rising pin edge, from either of its own edges
proc sinks { clock } {
  set waveform [[lindex [get_clocks $clock] 0] waveform]
  set rise [sta::time_sta_ui [lindex $waveform 0]]
  set fall [sta::time_sta_ui [lindex $waveform 1]]
  set found {}
  foreach pin [all_registers -clock_pins] {
    with_output_to_variable text { report_arrival -digits 6 $pin }
    foreach {mark edge} [list ^ $rise v $fall] {
      set head "($clock $mark) r "
      set at [string first $head $text]
      if { $at >= 0 && [scan [string range $text [expr { $at + [string length $head] }] end] \
                         %f:%f early late] == 2 } {
        dict set found [get_full_name $pin] [expr { ($early + $late) / 2 - $edge }]
        break
      }
    }
  }
  return $found
}

proc group_of { pin } {
  set level [flat::level_of $pin]
  set cell [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
  set kind [expr { $cell in $::flat::macros ? "srams" : "flops" }]
  return ${level}_$kind
}

# Flops on paths through the chip's ports or the partitions' pins: their
# clock pins, found back from those pins and forward from them. Clock nets
# are left out, so that the walk does not run down the trees.
proc port_flops {} {
  set pins [concat [get_pins [lmap instance $::flat::instances { string cat $instance /* }]] \
                   [all_inputs] [all_outputs]]
  set data {}
  foreach pin $pins {
    if { [llength [get_property $pin clocks]] == 0 } {
      lappend data $pin
    }
  }
  set found {}
  foreach pin [get_fanin -to $data -startpoints_only] {
    dict set found [get_full_name $pin] 1
  }
  set ends [get_fanout -from $data -endpoints_only]
  foreach cell [get_cells -quiet -of_objects $ends] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
      dict set found [get_full_name $pin] 1
    }
  }
  return $found
}

proc check_clock { clock ports delays } {
  set corner $::flat::corner
  set period [get_property [get_clocks $clock] period]
  set bar [expr { max(0.05 * $period, 30.0) }]
  if { [dict size $delays] == 0 } {
    flat::problem "$corner $clock reaches no register"
    return
  }
  set groups {}
  dict for {pin delay} $delays {
    dict lappend groups [group_of $pin] $delay
  }
  set flops {}
  dict for {group values} $groups {
    if { [string match *_flops $group] } {
      lappend flops {*}$values
    }
  }
  lassign [stats $flops] - - mean - -

  set order {}
  foreach level [concat top $::flat::instances] {
    foreach kind {flops srams} {
      if { [dict exists $groups ${level}_$kind] } {
        lappend order ${level}_$kind
      }
    }
  }
  set worst_group ""
  set worst_group_off 0.0
  set means {}
  foreach group $order {
    lassign [stats [dict get $groups $group]] count low average high spread
    set off [expr { $average - $mean }]
    puts [format "CLOCK %s %s %-14s n %5d min_ps %6.1f mean_ps %6.1f max_ps %6.1f spread_ps %6.1f offset_ps %+6.1f" \
            $corner $clock $group $count $low $average $high $spread $off]
    lappend means $average
    if { [string match *_flops $group] && abs($off) >= abs($worst_group_off) } {
      set worst_group $group
      set worst_group_off $off
    }
  }
  lassign [stats [dict values $delays]] count low average high spread
  set between [expr { [tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means] }]
  puts [format "CLOCK %s %s %-14s n %5d min_ps %6.1f mean_ps %6.1f max_ps %6.1f spread_ps %6.1f between_groups_ps %.1f" \
          $corner $clock all $count $low $average $high $spread $between]
  lassign [stats $flops] count low average high spread
  puts [format "CLOCK %s %s %-14s n %5d min_ps %6.1f mean_ps %6.1f max_ps %6.1f spread_ps %6.1f" \
          $corner $clock flops $count $low $average $high $spread]

  # The flops at ports or partition pins, against the mean of all flops
  set worst_pin ""
  set worst_off 0.0
  set over 0
  set held 0
  dict for {pin delay} $delays {
    if { ![dict exists $ports $pin] || ![string match *_flops [group_of $pin]] } {
      continue
    }
    incr held
    set off [expr { $delay - $mean }]
    if { abs($off) > $bar } {
      incr over
    }
    if { $worst_pin eq "" || abs($off) > abs($worst_off) } {
      set worst_pin $pin
      set worst_off $off
    }
  }
  set failed [expr { $over > 0 || abs($worst_group_off) > $bar }]
  puts [format "CLOCK %s %s bar_ps %.1f worst_group %s %+.1f worst_port_flop %s %+.1f (%d of %d over) %s" \
          $corner $clock $bar $worst_group $worst_group_off $worst_pin $worst_off $over $held \
          [expr { $failed ? "FAIL" : "PASS" }]]
  if { abs($worst_group_off) > $bar } {
    flat::problem [format "%s %s: %s mean is %+.1f ps from the mean of all flops, over the bar of %.1f ps" \
                     $corner $clock $worst_group $worst_group_off $bar]
  }
  if { $over > 0 } {
    flat::problem [format "%s %s: %d of %d flops at ports or partition pins are over %.1f ps from the mean of all flops, worst %s at %+.1f ps" \
                     $corner $clock $over $held $bar $worst_pin $worst_off]
  }
}

# ----------------------------------------------------------------------------
# Port registers against the top registers they exchange data with
# ----------------------------------------------------------------------------

# Clock pin of each register, by instance
proc register_clocks {} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    dict set found [string range $name 0 [expr { [string last / $name] - 1 }]] $name
  }
  return $found
}

# The register clock pins behind the data pins that a walk ended on. Set
# and clear pins are no data pins, so reset recovery paths drop out here.
proc ends_to_clocks { ends data clocks } {
  set found {}
  foreach pin $ends {
    set name [get_full_name $pin]
    set register [string range $name 0 [expr { [string last / $name] - 1 }]]
    if { [dict exists $data $name] && [dict exists $clocks $register] } {
      lappend found [dict get $clocks $register]
    }
  }
  return $found
}

# The register clock pins among the start points of a walk back
proc starts_to_clocks { starts clock_pins } {
  set found {}
  foreach pin $starts {
    set name [get_full_name $pin]
    if { [dict exists $clock_pins $name] } {
      lappend found $name
    }
  }
  return $found
}

# Flops and SRAM clock pins of one level among register clock pins
proc on_level { names level srams } {
  set flops {}
  set macros {}
  foreach name $names {
    if { [flat::level_of $name] ne $level } {
      continue
    }
    if { [dict exists $srams [string range $name 0 [expr { [string last / $name] - 1 }]]] } {
      lappend macros $name
    } else {
      lappend flops $name
    }
  }
  list $flops $macros
}

# For each instance and each of its data pins, the register clock pins at
# both ends of the paths through the pin, as {instance {pin {flops
# top_flops top_srams}}} with the instance's flops first. Clock pins of the
# instance are left out, and the walks take only the arcs that the mode
# leaves enabled, so that pins held constant (scan_en) reach nothing.
proc level_ends {} {
  set clocks [register_clocks]
  set clock_pins {}
  foreach name [dict values $clocks] {
    dict set clock_pins $name 1
  }
  set data {}
  foreach pin [all_registers -data_pins] {
    dict set data [get_full_name $pin] 1
  }
  set srams {}
  foreach instance [flat::sram_instances] {
    dict set srams $instance 1
  }
  set found {}
  foreach instance $::flat::instances {
    dict set found $instance {}
    foreach pin [get_pins $instance/*] {
      if { [llength [get_property $pin clocks]] > 0 } {
        continue
      }
      set back [starts_to_clocks [get_fanin -to $pin -startpoints_only -trace_arcs enabled] $clock_pins]
      set forward [ends_to_clocks [get_fanout -from $pin -endpoints_only -trace_arcs enabled] \
                     $data $clocks]
      if { [get_property $pin direction] eq "input" } {
        set inside $forward
        set outside $back
      } else {
        set inside $back
        set outside $forward
      }
      set inside [lindex [on_level $inside $instance $srams] 0]
      dict set found $instance [get_full_name $pin] [list $inside {*}[on_level $outside top $srams]]
    }
  }
  return $found
}

# Those of the pins that the clock reaches
proc clocked { names delays } {
  set found {}
  foreach name $names {
    if { [dict exists $delays $name] } {
      lappend found $name
    }
  }
  return $found
}

proc mean { values } {
  set total 0.0
  foreach value $values {
    set total [expr { $total + $value }]
  }
  expr { $total / [llength $values] }
}

proc check_levels { clock ends delays } {
  set corner $::flat::corner
  set bar 30.0

  foreach instance $::flat::instances {
    # Clocks that the instance takes at its clock pins
    set required 0
    foreach pin [get_pins $instance/*] {
      foreach pin_clock [get_property $pin clocks] {
        if { [get_full_name $pin_clock] eq $clock } {
          set required 1
        }
      }
    }

    # Pins with this clock's registers at both ends
    set port {}
    set top {}
    set srams {}
    dict for {pin sides} [dict get $ends $instance] {
      lassign [lmap names $sides { clocked $names $delays }] inside outside macros
      if { [llength $inside] == 0 || [llength $outside] + [llength $macros] == 0 } {
        continue
      }
      foreach name $inside {
        dict set port $name [dict get $delays $name]
      }
      foreach name $outside {
        dict set top $name [dict get $delays $name]
      }
      foreach name $macros {
        dict set srams $name [dict get $delays $name]
      }
    }
    if { !$required && [dict size $port] == 0 } {
      puts "  $corner $clock: no register path through the pins of $instance"
      continue
    }

    set port_count [dict size $port]
    set top_count [dict size $top]
    if { $port_count == 0 || $top_count == 0 } {
      puts [format "CLOCK %s %s levels %s port_n %d port_mean_ps - top_n %d top_mean_ps - difference_ps - bar_ps %.1f FAIL" \
              $corner $clock $instance $port_count $top_count $bar]
      flat::problem "$corner $clock: $instance has $port_count port registers and $top_count top registers on paths through its pins"
      continue
    }
    set port_mean [mean [dict values $port]]
    set top_mean [mean [dict values $top]]
    set difference [expr { $port_mean - $top_mean }]
    set failed [expr { abs($difference) > $bar }]
    puts [format "CLOCK %s %s levels %s port_n %d port_mean_ps %.1f top_n %d top_mean_ps %.1f difference_ps %+.1f bar_ps %.1f %s" \
            $corner $clock $instance $port_count $port_mean $top_count $top_mean $difference $bar \
            [expr { $failed ? "FAIL" : "PASS" }]]
    if { [dict size $srams] > 0 } {
      set sram_mean [mean [dict values $srams]]
      puts [format "CLOCK %s %s level_srams %s n %d mean_ps %.1f difference_ps %+.1f" \
              $corner $clock $instance [dict size $srams] $sram_mean [expr { $port_mean - $sram_mean }]]
    }
    if { $failed } {
      flat::problem [format "%s %s: %s port registers are %+.1f ps from the top registers they exchange data with, over the bar of %.1f ps" \
                       $corner $clock $instance $difference $bar]
    }
  }
}

proc main {} {
  flat::setup
  set mode [lindex [dict keys $::flat::modes] 0]
  set clocks [flat::env FLAT_CLOCKS]
  puts "clock levels at the $::flat::corner corner, $mode mode: [join $clocks {, }]"
  if { ![flat::load_mode $mode] } {
    puts "  $::flat::corner $mode not measured: an input is of another speed grade"
    return
  }
  set ports [port_flops]
  set ends [level_ends]
  foreach clock $clocks {
    if { [get_clocks -quiet $clock] eq "" } {
      flat::stop "the $mode SDC makes no clock $clock"
    }
    set delays [sinks $clock]
    check_clock $clock $ports $delays
    check_levels $clock $ends $delays
  }
}

flat::finish main
