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

proc check_clock { clock ports } {
  set corner $::flat::corner
  set period [get_property [get_clocks $clock] period]
  set bar [expr { max(0.05 * $period, 30.0) }]
  set delays [sinks $clock]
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
  foreach clock $clocks {
    if { [get_clocks -quiet $clock] eq "" } {
      flat::stop "the $mode SDC makes no clock $clock"
    }
    check_clock $clock $ports
  }
}

flat::finish main
