# ============================================================================
# eco.tcl   AGING interval floor on the routed partition
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set prefix aging_floor
set report [open $::env(REPORTS_DIR)/eco_aging_floor.txt w]

# ============================================================================
# Write data of each AGING interval register
# ============================================================================

# Each interval register loads from one cell that selects the bus write data
# on an AGING write. The pin of that cell that carries bit i is found by
# following buffers and inverters back to the bus data register of bit i.
proc data_bit_of { net bit } {
  set inverted 0
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [regexp "^u_regs\\.bus_wdata\\\\?\\\[$bit\\\\?\\\]\\$" [$inst getName]] } {
      if { [$driver getMTerm] ne "NULL" && [[$driver getMTerm] getName] eq "QN" } {
        set inverted [expr { !$inverted }]
      }
      return $inverted
    }
    set master [[$inst getMaster] getName]
    if { [string match BUF* $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [string match INV* $master] } {
      set net [[$inst findITerm A] getNet]
      set inverted [expr { !$inverted }]
    } else {
      return ""
    }
  }
  return ""
}

set registers {}
foreach inst [$block getInsts] {
  if { [regexp {^u_regs\.aging_interval\\?\[([0-9]+)\\?\]\$} [$inst getName] -> bit] } {
    dict set registers $bit $inst
  }
}
if { [dict size $registers] != 16 } {
  error "found [dict size $registers] AGING interval registers, not 16"
}

set data_net  {}
set data_pin  {}
set joined    {}
for { set bit 0 } { $bit < 16 } { incr bit } {
  set register [dict get $registers $bit]
  set select   [[[[$register findITerm D] getNet] getFirstOutput] getInst]
  set found    0
  foreach iterm [$select getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    set inverted [data_bit_of [$iterm getNet] $bit]
    if { $inverted eq "0" } {
      dict set data_net $bit [$iterm getNet]
      dict set data_pin $bit $iterm
      lappend joined $select
      incr found
    } elseif { $inverted eq "1" } {
      error "bit $bit reaches [$select getName] inverted; the patch expects true data"
    }
  }
  if { $found != 1 } {
    error "bit $bit: $found data pins on [$select getName], not 1"
  }
  puts $report [format "bit %2d  register %s  select %s/%s  data net %s" $bit \
    [$register getName] [$select getName] [[[dict get $data_pin $bit] getMTerm] getName] \
    [[dict get $data_net $bit] getName]]
}

# ============================================================================
# New logic
# ============================================================================

# A written value w is stored as 5 when w[15:3] is 0 and w[2:0] is 1 to 4,
# which is w[2] != (w[1] | w[0]). Bits 0 and 2 are then set and bit 1 cleared:
#   upper = w[15:3] != 0     four OR4
#   low   = w[1] | w[0]      OR2
#   keep  = upper | (w[2] == low), the inverse of the floor condition
#   bit 0 = w[0] | !keep     bit 1 = w[1] & keep     bit 2 = w[2] | !keep
global_route -start_incremental

set new_cells {}
set new_nets  {}

proc new_net { name } {
  global prefix new_nets
  set net [odb::dbNet_create [ord::get_db_block] ${prefix}_$name]
  $net setSigType SIGNAL
  lappend new_nets $net
  return $net
}

proc new_cell { name master_name pins } {
  global prefix new_cells
  set db     [ord::get_db]
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master ${prefix}_$name]
  foreach { pin net } $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend new_cells $inst
  return $inst
}

proc bit_net { bit } {
  global data_net
  return [dict get $data_net $bit]
}

set upper0 [new_net upper0]
set upper1 [new_net upper1]
set upper2 [new_net upper2]
set upper  [new_net upper]
set low    [new_net low]
set same   [new_net same]
set keep   [new_net keep]
set floor  [new_net floor]
set bit0   [new_net bit0]
set bit1   [new_net bit1]
set bit2   [new_net bit2]

new_cell upper0_or OR4x1_ASAP7_75t_R [list A [bit_net 3]  B [bit_net 4]  C [bit_net 5]  D [bit_net 6]  Y $upper0]
new_cell upper1_or OR4x1_ASAP7_75t_R [list A [bit_net 7]  B [bit_net 8]  C [bit_net 9]  D [bit_net 10] Y $upper1]
new_cell upper2_or OR4x1_ASAP7_75t_R [list A [bit_net 11] B [bit_net 12] C [bit_net 13] D [bit_net 14] Y $upper2]
new_cell upper_or  OR4x1_ASAP7_75t_R [list A $upper0 B $upper1 C $upper2 D [bit_net 15] Y $upper]
new_cell low_or    OR2x2_ASAP7_75t_R [list A [bit_net 0] B [bit_net 1] Y $low]
new_cell same_xnor XNOR2x1_ASAP7_75t_R [list A [bit_net 2] B $low Y $same]
new_cell keep_or   OR2x2_ASAP7_75t_R [list A $upper B $same Y $keep]
new_cell floor_inv INVx1_ASAP7_75t_R [list A $keep Y $floor]
new_cell bit0_or   OR2x2_ASAP7_75t_R [list A [bit_net 0] B $floor Y $bit0]
new_cell bit1_and  AND2x2_ASAP7_75t_R [list A [bit_net 1] B $keep Y $bit1]
new_cell bit2_or   OR2x2_ASAP7_75t_R [list A [bit_net 2] B $floor Y $bit2]

# The select cells of bits 0 to 2 now take the floored data
set touched [list [bit_net 0] [bit_net 1] [bit_net 2]]
foreach bit { 0 1 2 } net [list $bit0 $bit1 $bit2] {
  set pin [dict get $data_pin $bit]
  $pin disconnect
  $pin connect $net
}
for { set bit 3 } { $bit < 16 } { incr bit } {
  lappend touched [bit_net $bit]
}

# ============================================================================
# Placement in fill sites
# ============================================================================

# Each new cell goes where fill cells alone cover its width, as near as
# possible to the placed pins that it connects. A run of fill that fits the
# width exactly is preferred, so that no fill has to be put back.
set fill_masters $::env(FILL_CELLS)
set rows {}
foreach row [$block getRows] {
  set origin [$row getOrigin]
  dict set rows [lindex $origin 1] $row
}

set row_cells {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $new_cells $inst] >= 0 } {
    continue
  }
  set box [$inst getBBox]
  set y   [$box yMin]
  if { [dict exists $rows $y] } {
    dict lappend row_cells $y [list [$box xMin] [$box xMax] $inst]
  }
}
foreach y [dict keys $row_cells] {
  dict set row_cells $y [lsort -integer -index 0 [dict get $row_cells $y]]
}

proc is_fill { inst } {
  global fill_masters
  return [expr { [lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0 }]
}

proc pin_centre { inst } {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$iterm isInputSignal] && ![$iterm isOutputSignal] } {
      continue
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if { $owner eq $inst || [$owner getPlacementStatus] eq "NONE" } {
        continue
      }
      set box [$owner getBBox]
      incr sum_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      incr sum_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      incr count
    }
  }
  if { $count == 0 } {
    error "[$inst getName] has no placed neighbour"
  }
  return [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
}

set taken    {}
set removed  {}
set search   [expr { 20 * $dbu }]
set leftover_cost [expr { 5 * $dbu }]

foreach inst $new_cells {
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign [pin_centre $inst] target_x target_y
  set best ""
  foreach y [dict keys $row_cells] {
    set dy [expr { abs($y + $height / 2 - $target_y) }]
    if { $dy > $search } {
      continue
    }
    set cells [dict get $row_cells $y]
    set count [llength $cells]
    for { set start 0 } { $start < $count } { incr start } {
      lassign [lindex $cells $start] x_start x_end fill
      if { [dict exists $taken $fill] || ![is_fill $fill] } {
        continue
      }
      set dx [expr { abs($x_start + $width / 2 - $target_x) }]
      if { $dx > $search } {
        continue
      }
      set covered [list $fill]
      set reach   $x_end
      set next    [expr { $start + 1 }]
      while { $reach - $x_start < $width && $next < $count } {
        lassign [lindex $cells $next] next_start next_end next_fill
        if { $next_start != $reach || [dict exists $taken $next_fill] || ![is_fill $next_fill] } {
          break
        }
        lappend covered $next_fill
        set reach $next_end
        incr next
      }
      if { $reach - $x_start < $width } {
        continue
      }
      set cost [expr { $dx + $dy + ($reach - $x_start > $width ? $leftover_cost : 0) }]
      if { $best eq "" || $cost < [lindex $best 0] } {
        set best [list $cost $x_start $y $covered [expr { $reach - $x_start - $width }]]
      }
    }
  }
  if { $best eq "" } {
    error "no fill run within 20 um fits [$inst getName]"
  }
  lassign $best cost x y covered spare
  set row [dict get $rows $y]
  foreach fill $covered {
    dict set taken $fill 1
    lappend removed [list [$fill getName] [[$fill getMaster] getName]]
    odb::dbInst_destroy $fill
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set rows_name [$row getName]
  puts $report [format "placed %-22s %-20s at (%.3f, %.3f) %s in %s, %d fill cells out, %.3f um left" \
    [$inst getName] [[$inst getMaster] getName] [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] \
    [$row getOrient] $rows_name [llength $covered] [expr { double($spare) / $dbu }]]
}
foreach entry $removed {
  puts $report "fill out $entry"
}

global_connect
check_placement -verbose

# ============================================================================
# Routing of the changed nets
# ============================================================================

foreach net $touched {
  odb::dbWire_destroy [$net getWire]
}
puts $report "rerouted [expr { [llength $touched] + [llength $new_nets] }] nets:\
  [llength $touched] data nets with new loads, [llength $new_nets] new nets"
foreach net [concat $touched $new_nets] {
  puts $report "net [$net getName]"
}
close $report

source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -or_seed 1 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if { ![design_is_routed] } {
  error "the ECO left nets unrouted"
}

# ============================================================================
# Fill and result
# ============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
