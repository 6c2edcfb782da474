# ============================================================================
# cts_post.tcl   SRAM clocks and timing repair against the built tree
# ============================================================================

set block [ord::get_db_block]

proc pin_center { iterm } {
  set box [$iterm getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc is_tree_cell { inst } {
  regexp {^(BUF|INV|CKINV|HB)\w*_ASAP7_75t_\w+$} [[$inst getMaster] getName]
}

proc is_register_clock { iterm } {
  expr { [[$iterm getMTerm] getName] eq "CLK" &&
         [regexp {^(DFF|SDF|ASYNC_DFF)} [[[$iterm getInst] getMaster] getName]] }
}

# Nets of a clock tree that drive register clock pins directly, found by
# walking the buffers and inverters from the tree's root net. Gated
# branches are left out.
proc leaf_nets { root } {
  set leaves {}
  set seen [dict create $root 1]
  set pending [list $root]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_register_clock $iterm] } {
        set is_leaf 1
      } elseif { [is_tree_cell $inst] } {
        foreach output [$inst getITerms] {
          set next [$output getNet]
          if { [$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen $next] } {
            dict set seen $next 1
            lappend pending $next
          }
        }
      }
    }
    if { $is_leaf } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc leaf_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc signal_pin { inst direction } {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    if { ($direction eq "input" && [$iterm isInputSignal]) ||
         ($direction eq "output" && [$iterm isOutputSignal]) } {
      return $iterm
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ----------------------------------------------------------------------------

# An SRAM clock pin loads a leaf buffer several times over, which slowed
# the edges of the flops on the same leaf past the slew limit. Each SRAM
# gets a copy of its nearest leaf buffer instead, fed from that buffer's
# own input, so that it is clocked with the leaf and loads it not at all.
set index 0
foreach item $::sram_clock_pins {
  lassign $item inst_name net_name
  set sram [$block findInst $inst_name]
  set pin [$sram findITerm clk]
  lassign [pin_center $pin] pin_x pin_y
  set best ""
  set best_distance 0
  foreach net [leaf_nets [$block findNet $net_name]] {
    set driver [leaf_driver $net]
    if { $driver eq "" } {
      continue
    }
    lassign [pin_center $driver] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $driver
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 962 "no register leaf of $net_name for $inst_name"
  }
  set leaf [$best getInst]
  set parent [[signal_pin $leaf input] getNet]

  set copy [odb::dbInst_create $block [$leaf getMaster] "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [signal_pin $copy input] connect $parent
  [signal_pin $copy output] connect $net
  $pin connect $net

  # At the SRAM's pin edge; detailed placement moves it onto the nearest row
  set box [$sram getBBox]
  if { $pin_x > ([$box xMin] + [$box xMax]) / 2 } {
    set x [$box xMax]
  } else {
    set x [expr { [$box xMin] - [[$leaf getMaster] getWidth] }]
  }
  $copy setLocation $x $pin_y
  $copy setPlacementStatus PLACED

  utl::info FLW 963 [format "%s/clk on %s, a copy of %s fed from %s" $inst_name [$copy getName] \
    [$leaf getName] [$parent getName]]
  incr index
}
global_connect

# ----------------------------------------------------------------------------
# Constraints against the tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which the SDC finds
# only once the tree is built, so it is read again here.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

# Setup is repaired in functional mode. Hold is repaired with scan_en free,
# so that the shift paths between neighbouring flops get their buffers too.
# Free, scan_en would also be timed as data at the functional clock, a path
# that no mode has, so it is held at 0 again before the stage is saved. The
# scan flops' hold checks on D depend on SE, so hold is repaired once more.
repair_timing_helper -setup
unset_case_analysis [get_ports scan_en]
repair_timing_helper -hold
set_case_analysis 0 [get_ports scan_en]
repair_timing_helper -hold

# A net held constant by case analysis carries no slew, so repair leaves
# scan_en as the hold repair left it. At the top, single buffers there drove
# up to 44 scan flops at 361 ps after routing (limit 320 ps). Where
# REPAIR_CASE_PORTS is set, scan_en is freed while its tree is repaired,
# with a fifth of the slew limit kept for routing.
if { [info exists ::env(REPAIR_CASE_PORTS)] } {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Scan enable fanout
# ----------------------------------------------------------------------------

# Hold repair with scan_en free rebuilds the enable's tree
source $::env(FLOW_SCRIPTS)/scan_enable_split.tcl

detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  utl::info FLW 964 [format "%s corner: setup %.1f ps, TNS %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
