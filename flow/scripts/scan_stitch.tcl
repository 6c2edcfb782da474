# ============================================================================
# scan_stitch.tcl   Scan chains stitched by location
# ============================================================================

source $::env(FLOW_SCRIPTS)/util.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# Split a list into parts of near-equal length, keeping its order
proc split_even { items parts } {
  set total [llength $items]
  set result {}
  for { set part 0 } { $part < $parts } { incr part } {
    set first [expr { $part * $total / $parts }]
    set last [expr { ($part + 1) * $total / $parts - 1 }]
    lappend result [lrange $items $first $last]
  }
  return $result
}

proc sort_by_coordinate { insts axis order } {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [center $inst] $axis] $inst]
  }
  lmap pair [lsort -real -index 0 $order $keyed] { lindex $pair 1 }
}

proc output_net { block inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Take a scan output off its synthesised driver, a tie cell as a rule
proc free_output_port { bterm } {
  set net [$bterm getNet]
  $bterm disconnect
  if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
      lappend ties [$iterm getInst]
    } elseif { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads == 0 } {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------------
# Chains of each clock domain
# ----------------------------------------------------------------------------

# Each chain takes a horizontal band of the domain's flops and runs through
# an even number of lanes, alternately westward and eastward, so that it
# starts and ends at the east side of its band.
set lane_height [expr { 2.7 * $dbu }]

foreach domain [scan_domains] {
  lassign $domain clock first_bit last_bit
  set chain_count [expr { $last_bit - $first_bit + 1 }]

  set flops {}
  foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      lappend flops $inst
    }
  }
  set longest [expr { ([llength $flops] + $chain_count - 1) / $chain_count }]
  if { $longest > $::env(SCAN_MAX_LENGTH) } {
    utl::warn FLW 940 "$clock: [llength $flops] flops need chains of $longest, over $::env(SCAN_MAX_LENGTH)"
  }

  set bands [split_even [sort_by_coordinate $flops 1 -increasing] $chain_count]
  for { set index 0 } { $index < $chain_count } { incr index } {
    set band [lindex $bands $index]
    set bit [expr { $first_bit + $index }]

    # Lanes
    set band_height [expr { [lindex [center [lindex $band end]] 1] - [lindex [center [lindex $band 0]] 1] }]
    set lane_count [expr { max(2, 2 * round($band_height / (2.0 * $lane_height))) }]
    set chain {}
    set lane_index 0
    foreach lane [split_even $band $lane_count] {
      set order [expr { $lane_index % 2 == 0 ? "-decreasing" : "-increasing" }]
      lappend chain {*}[sort_by_coordinate $lane 0 $order]
      incr lane_index
    }

    # A synchroniser's first stage must not drive the scan output.
    set last [expr { [llength $chain] - 1 }]
    for { set position $last } { $position > 0 } { incr position -1 } {
      if { ![is_sync_first_stage [[lindex $chain $position] getName]] } {
        break
      }
    }
    if { $position != $last } {
      set moved [lindex $chain $position]
      set chain [lreplace $chain $position $position]
      lappend chain $moved
    }

    # Connections
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    if { $scan_in eq "NULL" || $scan_out eq "NULL" } {
      utl::error FLW 941 "scan_in\[$bit\] or scan_out\[$bit\] is missing"
    }
    set in_net [$scan_in getNet]
    if { $in_net eq "NULL" } {
      set in_net [odb::dbNet_create $block "scan_in\[$bit\]"]
      $scan_in connect $in_net
    }
    set previous $in_net
    foreach flop $chain {
      [$flop findITerm SI] connect $previous
      set previous [output_net $block $flop]
    }
    free_output_port $scan_out
    $scan_out connect $previous

    utl::info FLW 942 "$clock chain $bit: [llength $chain] flops, $lane_count lanes"
  }
}
