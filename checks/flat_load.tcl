# ============================================================================
# flat_load.tcl   Both levels' final netlists linked flat at one corner
# ============================================================================

# Sourced by flat_timing.tcl and clock_levels.tcl, in the router, one corner
# a session. Each mode is timed on a link of its own, as if in a session of
# its own: a new link_design deletes the last mode's constraints, and the
# parasitics and the SDC are read again. (Tried: func, bist, shift and func
# again in one session gave the same slacks, to 0.01 ps, as a session for
# each.) Inputs come from the environment (checks/checks.mk sets them):
#
#   FLAT_ROOT       project root; the SDCs are sourced from there
#   FLAT_CORNER     slow (the kit's SS libraries, SS.spef) or fast (FF, FF.spef)
#   FLAT_TOP        the top's sign-off run (report.json, layout/final.v, parasitics/)
#   FLAT_PORT       the partition's sign-off run, the same way
#   FLAT_TOP_RUN, FLAT_PORT_RUN   the names that their report.json must hold
#   FLAT_PERIOD_NS  the grade's core clock period, which each SDC must carry
#   FLAT_TOP_MODULE, FLAT_PORT_MODULE   module names, egs_top and egs_port
#   FLAT_INSTANCES  the partition's instances that the top must hold
#   FLAT_LIB_DIR    the kit's NLDM folder
#   FLAT_MODES      NAME=SDC pairs, the modes to time, each SDC from FLAT_ROOT
#   FLAT_DAMAGE     optional Tcl sourced after the SDC, for failing cases
#   FLAT_BUDGET_REGISTERS   optional; "all" counts the port budgets from the
#                   mean of every level's flops (see flat::budget_registers)
#   FLAT_OUT        folder of the reports
#
# Anything missing or unread ends the session with exit 1. A warning of the
# router while the libraries, netlists or parasitics are read counts as
# unread, except the few named in flat::harmless. A run or SDC of another
# speed grade fails the session, and no mode is timed on it.

namespace eval flat {
  variable problems {}
  variable spefs {}
  variable instances {}
  variable corner ""
  variable kit_corner ""

  # Warnings that the make include names as expected of a flat load
  variable harmless $::env(FLAT_HARMLESS)

  # The SRAM macros that the levels hold, each with one Liberty file
  variable macros {fakeram_256x64 fakeram7_256x32}

  # Set when an input is of another speed grade
  variable wrong_grade 0

  # The one-period bounds of the SDC being read
  variable bounds {}
}

proc flat::env { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "the environment variable $name is not set"
  }
  return $::env($name)
}

# A problem fails the check; the run goes on so that every one is told.
proc flat::problem { text } {
  variable problems
  lappend problems $text
  puts "FAIL  $text"
}

# A missing input ends the session at once, since nothing after it holds.
proc flat::stop { text } {
  puts "FAIL  $text"
  puts "$::flat::title FAIL"
  exit 1
}

proc flat::readable { path what } {
  if { ![file isfile $path] || ![file readable $path] } {
    stop "missing input: $what $path"
  }
  return $path
}

# Runs a script at global level with the router's messages teed into a
# string. An error, or a warning not in harmless, stops the session.
proc flat::reading { what script } {
  variable harmless
  utl::teeStringBegin
  set failed [catch { uplevel #0 $script } result]
  set messages [utl::teeStringEnd]
  if { $failed } {
    stop "cannot read $what: $result"
  }
  set bad {}
  foreach line [split $messages \n] {
    if { [regexp {^\[(WARNING|ERROR|CRITICAL) ([A-Z]+-\d+)\]} $line -> level code]
         && $code ni $harmless } {
      lappend bad [string trim $line]
    }
  }
  if { [llength $bad] } {
    foreach line [lrange $bad 0 9] {
      puts "  $line"
    }
    stop "cannot read $what cleanly: [llength $bad] warnings, the first: [lindex $bad 0]"
  }
  return $result
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

# The kit's libraries of the three flavours that the netlists may use, and
# the two SRAM macros, whose only view is typical (the SDC derates them).
proc flat::libraries { corner } {
  set kit [dict get {slow SS fast FF} $corner]
  set dir [env FLAT_LIB_DIR]
  set files {}
  foreach flavour {RVT LVT SLVT} {
    foreach {group date ext} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz
                              SIMPLE 211120 .lib.gz SEQ 220123 .lib} {
      lappend files $dir/asap7sc7p5t_${group}_${flavour}_${kit}_nldm_$date$ext
    }
  }
  foreach macro $::flat::macros {
    lappend files $dir/$macro.lib
  }
  return $files
}

proc flat::setup {} {
  variable corner
  variable kit_corner
  variable spefs
  set corner [env FLAT_CORNER]
  if { $corner ni {slow fast} } {
    stop "FLAT_CORNER is '$corner', not slow or fast"
  }
  set kit_corner [dict get {slow SS fast FF} $corner]
  set top [env FLAT_TOP]
  set port [env FLAT_PORT]
  check_run $top [env FLAT_TOP_RUN] top
  check_run $port [env FLAT_PORT_RUN] partition
  set ::flat::netlists [list [readable $port/layout/final.v "partition netlist"] \
                             [readable $top/layout/final.v "top netlist"]]
  set spefs [list "" [readable $top/parasitics/$kit_corner.spef "top parasitics"]]
  set ::flat::port_spef [readable $port/parasitics/$kit_corner.spef "partition parasitics"]
  set ::flat::libs [lmap file [libraries $corner] { readable $file "$corner library" }]
  set ::flat::modes {}
  foreach pair [env FLAT_MODES] {
    if { ![regexp {^(\w+)=(\S+)$} $pair -> mode sdc] || [dict exists $::flat::modes $mode] } {
      stop "FLAT_MODES holds '$pair', not a new NAME=SDC"
    }
    readable [file join [env FLAT_ROOT] $sdc] "SDC of mode $mode"
    dict set ::flat::modes $mode $sdc
  }
  file mkdir [env FLAT_OUT]
}

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# A sign-off run's report.json holds the name of its configuration, which
# carries the grade
proc flat::check_run { folder expected what } {
  set report [readable $folder/report.json "$what sign-off report"]
  set script {import json, sys; print(json.load(open(sys.argv[1]))["name"])}
  if { [catch { exec python3 -c $script $report } name] } {
    stop "cannot read the name in $report: $name"
  }
  if { $name ne $expected } {
    set ::flat::wrong_grade 1
    problem "the $what sign-off run is $name, not $expected ($folder)"
  }
}

# clk runs at the grade's period in every mode but shift. In shift mode
# clk runs at 10 ns at both grades, so the grade shows only in the bounds
# of one core period (set_max_delay -ignore_clock_latency), which are kept
# while the SDC is read.
proc flat::check_period { mode sdc } {
  set grade [expr { 1000.0 * [env FLAT_PERIOD_NS] }]
  if { $mode eq "shift" } {
    set values [lsort -unique -real $::flat::bounds]
    set what "bounds one core period at"
    if { [llength $values] == 0 } {
      stop "$::flat::corner $mode: $sdc sets no set_max_delay -ignore_clock_latency"
    }
  } else {
    if { [get_clocks -quiet clk] eq "" } {
      stop "$::flat::corner $mode: $sdc makes no clock clk"
    }
    set values [list [get_property [get_clocks clk] period]]
    set what "runs clk at"
  }
  foreach value $values {
    if { abs($value - $grade) > 0.5 } {
      set ::flat::wrong_grade 1
      problem [format "%s %s: %s %s %g ps, not at the grade's %g ps" \
                 $::flat::corner $mode $sdc $what $value $grade]
    }
  }
}

# Wraps set_max_delay while the SDC is read
proc flat::keep_bounds { state } {
  if { $state eq "on" } {
    set ::flat::bounds {}
    rename ::set_max_delay ::flat::real_set_max_delay
    proc ::set_max_delay { args } {
      if { "-ignore_clock_latency" in $args } {
        foreach word $args {
          if { [string is double -strict $word] } {
            lappend ::flat::bounds $word
            break
          }
        }
      }
      ::flat::real_set_max_delay {*}$args
    }
  } elseif { [info commands ::flat::real_set_max_delay] ne "" } {
    rename ::set_max_delay {}
    rename ::flat::real_set_max_delay ::set_max_delay
  }
}

proc flat::load_libraries {} {
  foreach file $::flat::libs {
    reading "library $file" [list read_liberty $file]
  }
}

# Links the top with the partition's module under each of its instances,
# checks the instances against FLAT_INSTANCES and pairs each with the
# partition's parasitics.
proc flat::link {} {
  variable instances
  variable spefs
  set top_module [env FLAT_TOP_MODULE]
  set port_module [env FLAT_PORT_MODULE]
  if { ![info exists ::flat::netlists_read] } {
    foreach file $::flat::netlists {
      reading "netlist $file" [list read_verilog $file]
    }
    set ::flat::netlists_read 1
  }
  if { [reading "the design $top_module" [list link_design -no_black_boxes $top_module]] != 1 } {
    stop "cannot link $top_module: a cell is in no library read"
  }
  set instances {}
  foreach cell [get_cells *] {
    if { [get_property $cell ref_name] eq $port_module } {
      lappend instances [get_full_name $cell]
    }
  }
  set instances [lsort -dictionary $instances]
  set expected [lsort -dictionary [env FLAT_INSTANCES]]
  if { $instances ne $expected } {
    stop "the top holds $port_module as '$instances', not '$expected'"
  }
  set spefs [lrange $spefs 0 1]
  foreach instance $instances {
    lappend spefs $instance $::flat::port_spef
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The top's file, then the partition's under each instance. A net that
# crosses the boundary is joined at the hierarchical pin; a top file read
# without the partition's leaves such nets' loads unjoined, and warns.
proc flat::read_parasitics {} {
  foreach {path file} $::flat::spefs {
    if { $path eq "" } {
      reading "parasitics $file" [list read_spef $file]
    } else {
      reading "parasitics $file under $path" [list read_spef -path $path $file]
    }
  }
}

# Every driver whose net has a load that is not tied must be annotated.
proc flat::check_annotation {} {
  set text [reading "the parasitic annotation" {
    with_output_to_variable ::flat::annotation { report_parasitic_annotation -report_unannotated }
    set ::flat::annotation
  }]
  set missing {}
  set partial 0
  foreach line [split $text \n] {
    set word [string trim $line]
    if { [regexp {^Found (\d+) partially unannotated} $word -> count] } {
      set partial $count
    }
    if { $word eq "" || [string match Found* $word] } {
      continue
    }
    if { [loaded_untied $word] } {
      lappend missing $word
    }
  }
  if { $partial > 0 } {
    stop "$partial drivers have parasitics only in part"
  }
  if { [llength $missing] } {
    stop "[llength $missing] loaded nets have no parasitics, the first: [lrange $missing 0 4]"
  }
}

proc flat::loaded_untied { name } {
  set pins [get_pins -quiet $name]
  if { [llength $pins] == 0 } {
    set pins [get_ports -quiet $name]
    if { [llength $pins] == 0 } {
      return 1
    }
    set net [get_nets -quiet -of_objects $pins]
  } else {
    set cell [get_property [get_cells -of_objects $pins] ref_name]
    set lib_pin [get_lib_pins -quiet */$cell/[get_property $pins lib_pin_name]]
    if { [llength $lib_pin] && [get_property $lib_pin function] in {0 1} } {
      return 0
    }
    set net [get_nets -quiet -of_objects $pins]
  }
  if { [llength $net] == 0 } {
    return 0
  }
  set loads 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if { ![get_property $pin is_hierarchical] } {
      incr loads
    }
  }
  return [expr { $loads > 0 }]
}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# One mode on a new link, read as sign-off reads it: parasitics, the SDC
# from the root with the tree taken as built, propagated clocks and
# sign-off's analysis settings, then the parasitics again, because a
# reduced net kept from an arrival asked for in the SDC does not see a
# later set_load. Returns 0, with the load left there, when a run or this
# mode's SDC is of another grade.
proc flat::load_mode { mode } {
  if { ![info exists ::flat::libraries_read] } {
    load_libraries
    set ::flat::libraries_read 1
  }
  set ::flat::mode $mode
  link
  read_parasitics
  set sdc [dict get $::flat::modes $mode]
  set ::clock_tree_built 1
  set here [pwd]
  cd [env FLAT_ROOT]
  budget_registers on
  keep_bounds on
  set failed [catch { reading "SDC $sdc" [list source $sdc] } message]
  keep_bounds off
  budget_registers off
  cd $here
  if { $failed } {
    error $message
  }
  check_period $mode $sdc
  if { $::flat::wrong_grade } {
    return 0
  }
  foreach clock [all_clocks] {
    if { ![get_property $clock is_virtual] } {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
  read_parasitics
  check_annotation
  if { [info exists ::env(FLAT_DAMAGE)] && $::env(FLAT_DAMAGE) ne "" } {
    puts "damage: [env FLAT_DAMAGE]"
    source [env FLAT_DAMAGE]
  }
  return 1
}

# Port budgets count from the mean clock arrival at the registers, which the
# SDC's helper (/opt/signoff/sdc.tcl) finds with all_registers, leaving out
# macros. Sign-off times the top with each partition as a block and each
# SRAM as a macro, so its mean is that of the top's own flops. Linked flat
# from Liberty alone, the SRAMs are no macros to the router, and the
# partitions' flops are registers too: that mean would move every port
# budget by the levels' offset (17 ps at the slow corner on the layouts of
# 22 December 2026), a
# change of the chip's contract that is no fault of the hierarchy. While
# the SDC is read, all_registers therefore gives the top's own flops only,
# unless FLAT_BUDGET_REGISTERS=all, which keeps every flop of every level.
proc flat::budget_registers { state } {
  if { $state eq "on" } {
    if { [info exists ::env(FLAT_BUDGET_REGISTERS)] && $::env(FLAT_BUDGET_REGISTERS) eq "all" } {
      set keep {}
    } else {
      set keep $::flat::instances
    }
    set ::flat::budget_levels $keep
    set ::flat::budget_srams {}
    foreach instance [sram_instances] {
      dict set ::flat::budget_srams $instance 1
    }
    rename ::all_registers ::flat::real_all_registers
    proc ::all_registers { args } {
      set found {}
      foreach object [::flat::real_all_registers {*}$args] {
        set name [get_full_name $object]
        if { [lsearch -regexp $args {^-(clock|data|async|output)_pins$}] >= 0 } {
          set name [string range $name 0 [expr { [string last / $name] - 1 }]]
        }
        if { ![::flat::skipped $name] } {
          lappend found $object
        }
      }
      return $found
    }
  } elseif { [info commands ::flat::real_all_registers] ne "" } {
    rename ::all_registers {}
    rename ::flat::real_all_registers ::all_registers
  }
}

proc flat::skipped { instance } {
  if { [dict exists $::flat::budget_srams $instance] } {
    return 1
  }
  foreach level $::flat::budget_levels {
    if { [string match $level/* $instance] } {
      return 1
    }
  }
  return 0
}

proc flat::sram_instances {} {
  set found {}
  foreach cell [get_cells -hierarchical *] {
    if { [get_property $cell ref_name] in $::flat::macros } {
      lappend found [get_full_name $cell]
    }
  }
  return $found
}

# The level of a leaf pin or instance: its partition instance, or top.
proc flat::level_of { name } {
  foreach instance $::flat::instances {
    if { [string match $instance/* $name] } {
      return $instance
    }
  }
  return top
}

# Runs the check and ends the session with its verdict. An error anywhere
# fails it.
proc flat::finish { body } {
  variable problems
  variable title
  if { [catch $body message] } {
    puts "FAIL  error: $message"
    puts "$title FAIL"
    exit 1
  }
  if { [llength $problems] } {
    puts "$title FAIL"
    exit 1
  }
  puts "$title PASS"
}
