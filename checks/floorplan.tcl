# ============================================================================
# floorplan.tcl   Placed design and settings against floorplan targets
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
# The placed design by default. An ECO's routed layout is checked as
# CHECK_STAGE=6_final, whose fill cells are left out.
set stage [expr { [info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place" }]
load_design $stage.odb $stage.sdc
source $::env(FLOW_ROOT)/flow/scripts/util.tcl

# A test case damages the loaded design here to show that each check fails.
if { [info exists ::env(CHECK_DAMAGE)] } {
  source $::env(CHECK_DAMAGE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
set passed 0
set failed 0

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Chain counts are read from the package and the top routing layer from the
# locked limits, so that neither is restated here.
proc package_value { name } {
  set handle [open $::env(FLOW_ROOT)/rtl/egs_pkg.sv]
  set text [read $handle]
  close $handle
  if { ![regexp "localparam\\s+int\\s+$name\\s*=\\s*(\\d+)\\s*;" $text -> value] } {
    error "$name not found in egs_pkg.sv"
  }
  return $value
}

proc limits_layer { design key } {
  set handle [open $::env(FLOW_ROOT)/signoff/$design.limits.toml]
  set text [read $handle]
  close $handle
  if { ![regexp "(?n)^$key\\s*=\\s*\"(\\w+)\"" $text -> layer] } {
    error "$key not found in $design.limits.toml"
  }
  return $layer
}

set port_chains [package_value PORT_CHAINS]
set top_clk_chains [package_value TOP_CLK_CHAINS]
set top_hclk_chains [package_value TOP_HCLK_CHAINS]
set ports [package_value PORTS]
set first_top_bit [expr { $ports * $port_chains }]

# Pin sides go by the first matching pattern. Utilisation is in percent of
# the core less the hardened partitions, with a tolerance of 3 points.
set targets [dict create \
  egs_port [dict create \
    utilization     54 \
    pin_sides       {* right} \
    pin_layers      {M4 M6} \
    supply_layers   {M6} \
    chains          [list clk [list 0 [expr { $port_chains - 1 }]]] \
    block_orient    {}] \
  egs_top [dict create \
    utilization     52 \
    pin_sides       {enq* left deq* right * top} \
    pin_layers      {M4 M5 M6 M7} \
    supply_layers   {M9} \
    chains          [list \
                      clk [list $first_top_bit [expr { $first_top_bit + $top_clk_chains - 1 }]] \
                      hclk [list [expr { $first_top_bit + $top_clk_chains }] \
                                 [expr { $first_top_bit + $top_clk_chains + $top_hclk_chains - 1 }]]] \
    block_orient    {u_port0 R0 u_port1 MY u_port2 MX u_port3 R180}]]
set target [dict get $targets $design]
set tolerance 3.0
set chain_limit 1200
set channel_limit 10.0
set top_layer [limits_layer $design top_layer]

# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------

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

# Every item runs even when an earlier one crashed, and a crash fails it.
proc run_item { name body } {
  if { [catch { uplevel 1 $body } message] } {
    report_item $name [list "could not run: $message"]
  }
}

proc um { value } {
  global dbu
  expr { $value / double($dbu) }
}

proc layer_number { name } {
  [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

proc is_buffer { inst } {
  regexp {^(BUF|INV|HB)\w*_ASAP7_75t_\w+$} [[$inst getMaster] getName]
}

set macros {}
set partitions {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE_SPACER" } {
    continue
  }
  if { [$master isBlock] && [string match fakeram* [$master getName]] } {
    lappend macros $inst
  } elseif { [$master isBlock] } {
    lappend partitions $inst
  } else {
    lappend cells $inst
  }
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

run_item settings {
  set problems {}
  if { abs($::env(CORE_UTILIZATION) - [dict get $target utilization]) > $tolerance } {
    lappend problems [format "CORE_UTILIZATION is %s, more than %.0f points from the target %s" \
      $::env(CORE_UTILIZATION) $tolerance [dict get $target utilization]]
  }
  if { $::env(MAX_ROUTING_LAYER) ne $top_layer } {
    lappend problems "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), limits give $top_layer"
  }
  if { $::env(SCAN_MAX_LENGTH) > $chain_limit } {
    lappend problems "SCAN_MAX_LENGTH is $::env(SCAN_MAX_LENGTH), over $chain_limit"
  }
  set expected {}
  dict for {clock bits} [dict get $target chains] {
    lappend expected "$clock:[join $bits -]"
  }
  if { $::env(SCAN_CHAINS) ne $expected } {
    lappend problems "SCAN_CHAINS is '$::env(SCAN_CHAINS)', the ports give '$expected'"
  }
  if { $::env(PIN_SIDES) ne [dict get $target pin_sides] } {
    lappend problems "PIN_SIDES is '$::env(PIN_SIDES)', target '[dict get $target pin_sides]'"
  }
  set sides [dict values [dict get $target pin_sides]]
  set used_layers {}
  if { "left" in $sides || "right" in $sides } {
    lappend used_layers {*}$::env(IO_PLACER_H)
  }
  if { "top" in $sides || "bottom" in $sides } {
    lappend used_layers {*}$::env(IO_PLACER_V)
  }
  foreach layer $used_layers {
    if { $layer ni [dict get $target pin_layers] } {
      lappend problems "pin layer $layer is not one of [dict get $target pin_layers]"
    }
  }
  report_item settings $problems
}

# ----------------------------------------------------------------------------
# Utilisation
# ----------------------------------------------------------------------------

run_item utilisation {
  set core [$block getCoreArea]
  set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
  set used 0.0
  foreach inst [concat $cells $macros] {
    set box [$inst getBBox]
    set used [expr { $used + [um [$box dx]] * [um [$box dy]] }]
  }
  foreach inst $partitions {
    set box [$inst getBBox]
    set core_area [expr { $core_area - [um [$box dx]] * [um [$box dy]] }]
  }
  set percent [expr { 100.0 * $used / $core_area }]
  puts [format "      utilisation %.1f%% of %.0f um2 (target %s%%)" $percent $core_area \
    [dict get $target utilization]]
  set problems {}

  # The target holds for the placed database. A later stage reports its
  # growth over the placed figure, which the placed check leaves behind.
  set placed_file $::env(REPORTS_DIR)/floorplan_utilisation.txt
  if { $stage eq "3_place" } {
    set placed $percent
    if { ![info exists ::env(CHECK_DAMAGE)] } {
      set handle [open $placed_file w]
      puts $handle $percent
      close $handle
    }
  } elseif { [catch { open $placed_file } handle] } {
    set placed ""
    lappend problems "no placed utilisation in $placed_file: run the check on 3_place first"
  } else {
    set placed [string trim [read $handle]]
    close $handle
    puts [format "      placed %.1f%%, grown by %.1f points to $stage" $placed [expr { $percent - $placed }]]
  }
  if { $placed ne "" && abs($placed - [dict get $target utilization]) > $tolerance } {
    lappend problems [format "%.1f%% at placement is more than %.0f points from %s%%" $placed $tolerance \
      [dict get $target utilization]]
  }
  report_item utilisation $problems
}

# ----------------------------------------------------------------------------
# Aspect
# ----------------------------------------------------------------------------

# Aspect is the die's longer side over its shorter one.
set aspect_limit 1.3
run_item aspect {
  set die [$block getDieArea]
  set long [expr { max([$die dx], [$die dy]) }]
  set short [expr { min([$die dx], [$die dy]) }]
  set aspect [expr { double($long) / $short }]
  puts [format "      die %.3f x %.3f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect]
  set problems {}
  if { $aspect > $aspect_limit } {
    lappend problems [format "aspect %.3f is over %.1f" $aspect $aspect_limit]
  }
  report_item aspect $problems
}

# ----------------------------------------------------------------------------
# Keep-outs and channels
# ----------------------------------------------------------------------------

run_item keep-outs {
  set problems {}
  set halo_x [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]
  set halo_y [expr { round($::env(MACRO_ROWS_HALO_Y) * $dbu) }]
  foreach macro [concat $macros $partitions] {
    set box [$macro getBBox]
    set x0 [expr { [$box xMin] - $halo_x }]
    set y0 [expr { [$box yMin] - $halo_y }]
    set x1 [expr { [$box xMax] + $halo_x }]
    set y1 [expr { [$box yMax] + $halo_y }]
    foreach cell $cells {
      set cell_box [$cell getBBox]
      if { [$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 &&
           [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1 } {
        lappend problems "[$cell getName] lies in the keep-out of [$macro getName]"
      }
    }
  }
  report_item keep-outs $problems
}

# A gap between two blocks is split along its length wherever a third block
# stands in it, and each open stretch is a channel of its own.
proc open_stretches { gap obstacles along } {
  lassign $gap x0 y0 x1 y1
  if { $along eq "y" } {
    set low $y0
    set high $y1
  } else {
    set low $x0
    set high $x1
  }
  set cuts [list $low $high]
  set blocked {}
  foreach other $obstacles {
    set box [$other getBBox]
    if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
      if { $along eq "y" } {
        lappend blocked [list [$box yMin] [$box yMax]]
      } else {
        lappend blocked [list [$box xMin] [$box xMax]]
      }
    }
  }
  foreach span $blocked {
    foreach edge $span {
      if { $edge > $low && $edge < $high } {
        lappend cuts $edge
      }
    }
  }
  set cuts [lsort -integer -unique $cuts]
  set stretches {}
  foreach start [lrange $cuts 0 end-1] stop [lrange $cuts 1 end] {
    set open 1
    foreach span $blocked {
      lassign $span from to
      if { $from < $stop && $to > $start } {
        set open 0
        break
      }
    }
    if { $open } {
      if { $along eq "y" } {
        lappend stretches [list $x0 $start $x1 $stop]
      } else {
        lappend stretches [list $start $y0 $stop $y1]
      }
    }
  }
  return $stretches
}

run_item channels {
  set problems {}
  set obstacles [concat $macros $partitions]
  for { set i 0 } { $i < [llength $obstacles] } { incr i } {
    for { set j [expr { $i + 1 }] } { $j < [llength $obstacles] } { incr j } {
      set a [[lindex $obstacles $i] getBBox]
      set b [[lindex $obstacles $j] getBBox]
      set gap {}
      if { [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin] } {
        set low [expr { max([$a yMin], [$b yMin]) }]
        set high [expr { min([$a yMax], [$b yMax]) }]
        set along y
        if { [$a xMax] <= [$b xMin] } {
          set gap [list [$a xMax] $low [$b xMin] $high]
        } elseif { [$b xMax] <= [$a xMin] } {
          set gap [list [$b xMax] $low [$a xMin] $high]
        }
      } elseif { [$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] } {
        set low [expr { max([$a xMin], [$b xMin]) }]
        set high [expr { min([$a xMax], [$b xMax]) }]
        set along x
        if { [$a yMax] <= [$b yMin] } {
          set gap [list $low [$a yMax] $high [$b yMin]]
        } elseif { [$b yMax] <= [$a yMin] } {
          set gap [list $low [$b yMax] $high [$a yMin]]
        }
      }
      if { $gap eq "" } {
        continue
      }
      foreach stretch [open_stretches $gap $obstacles $along] {
        lassign $stretch x0 y0 x1 y1
        set width [um [expr { $along eq "y" ? $x1 - $x0 : $y1 - $y0 }]]
        if { $width <= $channel_limit } {
          continue
        }
        set held 0
        foreach cell $cells {
          lassign [$cell getLocation] x y
          if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
            incr held
            break
          }
        }
        if { $held == 0 } {
          lappend problems [format "%.2f um between %s and %s holds no cells over %.2f um" $width \
            [[lindex $obstacles $i] getName] [[lindex $obstacles $j] getName] \
            [um [expr { $along eq "y" ? $y1 - $y0 : $x1 - $x0 }]]]
        }
      }
    }
  }
  report_item channels $problems
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

run_item pins {
  set problems {}
  set die [$block getDieArea]
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$bterm getName]
    set side ""
    foreach {pattern edge} [dict get $target pin_sides] {
      if { [string match $pattern $name] } {
        set side $edge
        break
      }
    }
    set pins [$bterm getBPins]
    if { [llength $pins] == 0 } {
      lappend problems "$name is not placed"
      continue
    }
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set edges {}
        if { [$box xMin] <= [$die xMin] } { lappend edges left }
        if { [$box xMax] >= [$die xMax] } { lappend edges right }
        if { [$box yMin] <= [$die yMin] } { lappend edges bottom }
        if { [$box yMax] >= [$die yMax] } { lappend edges top }
        if { $side ni $edges } {
          lappend problems "$name lies on '$edges', not $side"
        }
        if { $layer ni [dict get $target pin_layers] } {
          lappend problems "$name is on $layer"
        }
      }
    }
  }
  report_item pins $problems
}

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

# A macro's signal pins must face the cells that they connect to: the
# outward normal of the pin edge points toward those cells' centroid. Nets
# of more than 64 pins (clock, reset) say nothing about where the logic is.
#
# A partition serves units on several sides, and a few wide buses can pull
# the centroid of all its cells behind the pin edge while most of its nets
# lie in front of it. Its pin edge must face the logic of most of its nets,
# each net judged by the centroid of its own cells.
set fanout_limit 64
run_item orientation {
  set problems {}
  foreach macro [concat $macros $partitions] {
    set box [$macro getBBox]
    set pin_x 0.0
    set pin_y 0.0
    set pin_count 0
    set cell_x 0.0
    set cell_y 0.0
    set cell_count 0
    set net_centroids {}
    foreach iterm [$macro getITerms] {
      if { [$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL" } {
        continue
      }
      if { [llength [[$iterm getNet] getITerms]] > $fanout_limit } {
        continue
      }
      set pin_box [$iterm getBBox]
      set pin_x [expr { $pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 }]
      set pin_y [expr { $pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0 }]
      incr pin_count
      set net_x 0.0
      set net_y 0.0
      set net_count 0
      foreach other [[$iterm getNet] getITerms] {
        set inst [$other getInst]
        if { [[$inst getMaster] isBlock] } {
          continue
        }
        lassign [$inst getLocation] x y
        set net_x [expr { $net_x + $x }]
        set net_y [expr { $net_y + $y }]
        incr net_count
      }
      if { $net_count > 0 } {
        set cell_x [expr { $cell_x + $net_x }]
        set cell_y [expr { $cell_y + $net_y }]
        incr cell_count $net_count
        lappend net_centroids [list [expr { $net_x / $net_count }] [expr { $net_y / $net_count }]]
      }
    }
    if { $pin_count == 0 || $cell_count == 0 } {
      lappend problems "[$macro getName] has no connected signal pins"
      continue
    }
    # The pin edge is the one nearest the pins' centroid. Pins that bunch at
    # one end of an edge must not tilt its normal.
    set pin_x [expr { $pin_x / $pin_count }]
    set pin_y [expr { $pin_y / $pin_count }]
    set edges [list \
      [list [expr { $pin_x - [$box xMin] }] -1 0] \
      [list [expr { [$box xMax] - $pin_x }] 1 0] \
      [list [expr { $pin_y - [$box yMin] }] 0 -1] \
      [list [expr { [$box yMax] - $pin_y }] 0 1]]
    lassign [lindex [lsort -real -index 0 $edges] 0] distance normal_x normal_y
    if { $macro in $partitions } {
      set away 0
      foreach centroid $net_centroids {
        lassign $centroid x y
        if { $normal_x * ($x - $pin_x) + $normal_y * ($y - $pin_y) <= 0 } {
          incr away
        }
      }
      if { 2 * $away >= [llength $net_centroids] } {
        lappend problems "[$macro getName] ([$macro getOrient]) turns its pins away from the logic\
 of $away of [llength $net_centroids] nets"
      }
      continue
    }
    set toward_x [expr { $cell_x / $cell_count - $pin_x }]
    set toward_y [expr { $cell_y / $cell_count - $pin_y }]
    if { $normal_x * $toward_x + $normal_y * $toward_y <= 0 } {
      lappend problems "[$macro getName] ([$macro getOrient]) turns its pins away from its logic"
    }
  }
  dict for {name orient} [dict get $target block_orient] {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      lappend problems "$name is missing"
    } elseif { [$inst getOrient] ne $orient } {
      lappend problems "$name is [$inst getOrient], planned $orient"
    }
  }
  report_item orientation $problems
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Scan inputs reached from a net, through buffers and inverters
proc chain_loads { net } {
  set loads {}
  set outputs {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        lappend outputs [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "SI" } {
        lappend loads $inst
      } elseif { [is_buffer $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  list $loads $outputs
}

# Source port of a net, through buffers and inverters
proc driving_port { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 } {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![is_buffer $driver] } {
      return ""
    }
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

run_item chains {
  set problems {}
  set domain_of {}
  dict for {clock bits} [dict get $target chains] {
    foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
      dict set domain_of [sta::sta_to_db_inst $register] $clock
    }
  }

  set chained {}
  dict for {clock bits} [dict get $target chains] {
    lassign $bits first last
    for { set bit $first } { $bit <= $last } { incr bit } {
      set scan_in [$block findBTerm "scan_in\[$bit\]"]
      if { $scan_in eq "NULL" || [$scan_in getNet] eq "NULL" } {
        lappend problems "scan_in\[$bit\] is missing or unconnected"
        continue
      }
      set net [$scan_in getNet]
      set length 0
      set last_flop ""
      set ended 0
      while { $length <= [dict size $domain_of] } {
        lassign [chain_loads $net] loads outputs
        if { "scan_out\[$bit\]" in $outputs && [llength $loads] == 0 } {
          set ended 1
          break
        }
        if { [llength $loads] != 1 } {
          lappend problems "chain $bit splits or stops after $length flops ([llength $loads] scan inputs, outputs '$outputs')"
          break
        }
        set flop [lindex $loads 0]
        if { [dict exists $chained $flop] } {
          lappend problems "chain $bit runs into [$flop getName] again"
          break
        }
        dict set chained $flop $bit
        if { ![dict exists $domain_of $flop] || [dict get $domain_of $flop] ne $clock } {
          lappend problems "chain $bit ($clock) holds [$flop getName] of another clock"
        }
        set last_flop $flop
        incr length
        set net [[$flop findITerm QN] getNet]
        if { $net eq "NULL" } {
          lappend problems "chain $bit stops at [$flop getName], whose output is open"
          break
        }
      }
      if { $ended } {
        puts "      chain $bit ($clock): $length flops"
        if { $length > $chain_limit } {
          lappend problems "chain $bit holds $length flops, over $chain_limit"
        }
        if { $last_flop ne "" && [is_sync_first_stage [$last_flop getName]] } {
          lappend problems "chain $bit ends on synchroniser stage [$last_flop getName]"
        }
      }
    }
  }

  set exempt 0
  dict for {inst clock} $domain_of {
    set master [[$inst getMaster] getName]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    if { [string match SDFH* $master] } {
      if { ![dict exists $chained $inst] } {
        lappend problems "[$inst getName] is on no chain"
      }
      set scan_enable [[$inst findITerm SE] getNet]
      if { $scan_enable eq "NULL" || [driving_port $scan_enable] ne "scan_en" } {
        lappend problems "[$inst getName] takes SE from elsewhere than scan_en"
      }
    } elseif { [scan_master_name $master] ne "" } {
      lappend problems "[$inst getName] ($master) was never swapped"
    } else {
      incr exempt
    }
  }
  puts "      [dict size $chained] flops on chains, $exempt flops without a scan twin"

  set widest 0
  set pending [list [[$block findBTerm scan_en] getNet]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
        if { [is_buffer [$iterm getInst]] } {
          foreach output [[$iterm getInst] getITerms] {
            if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
              lappend pending [$output getNet]
            }
          }
        }
      }
    }
    set widest [expr { max($widest, $loads) }]
  }
  puts "      scan_en tree: widest net drives $widest pins"
  if { $widest > 64 } {
    lappend problems "a scan_en net drives $widest pins, so the enable has no buffer tree"
  }
  report_item chains $problems
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

run_item layers {
  set problems {}
  set limit [layer_number $top_layer]
  foreach bterm [$block getBTerms] {
    set supply [expr { [$bterm getSigType] in {POWER GROUND} }]
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if { $supply && $layer ni [dict get $target supply_layers] } {
          lappend problems "supply pin [$bterm getName] is on $layer"
        }
        if { !$supply && [layer_number $layer] > $limit } {
          lappend problems "[$bterm getName] is on $layer, above $top_layer"
        }
      }
    }
  }
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { [[$wire getTechLayer] getRoutingLevel] > $limit } {
          lappend problems "[$net getName] has a special wire on [[$wire getTechLayer] getName]"
        }
      }
    }
  }
  report_item layers $problems
}

puts "floorplan check of $design: $passed passed, $failed failed"
if { $failed > 0 } {
  exit 1
}
