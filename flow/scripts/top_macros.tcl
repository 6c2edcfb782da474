# ============================================================================
# top_macros.tcl   Partitions in the quadrants, pool banks in the spine
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_x1 [expr { [$core xMax] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]

proc size_um { inst } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]
}

proc place { inst x y orient } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  utl::info FLW 932 [format "%s at (%.3f %.3f) %s" [$inst getName] \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Each copy is mirrored so that its pin edge faces the spine and its
# corridor end faces the corridor. place_macro moves a block by up to one
# track to put its pins on the top's tracks, so each copy starts 0.192 um
# (three M6 and four M4 tracks) inside the core corner.
set snap 0.192
set quadrants {
  u_port0 {west north R0}
  u_port1 {east north MY}
  u_port2 {west south MX}
  u_port3 {east south R180}
}
dict for {name quadrant} $quadrants {
  lassign $quadrant side half orient
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 933 "partition $name not found"
  }
  lassign [size_um $inst] width height
  set x [expr { $side eq "west" ? $core_x0 + $snap : $core_x1 - $width - $snap }]
  set y [expr { $half eq "south" ? $core_y0 + $snap : $core_y1 - $height - $snap }]
  place $inst $x $y $orient
}
lassign [size_um [$block findInst u_port0]] port_width port_height

# ----------------------------------------------------------------------------
# Pool banks
# ----------------------------------------------------------------------------

# Bank b lies in the north half for b < 4, on the west side for b mod 4 < 2,
# and next to the corridor for even b. Its descriptor and next macros sit
# side by side with their pins toward the crossbar lane in the middle.
#
# The descriptors' read data goes east, to the dequeue outputs. In the outer
# column, an east descriptor's readers gathered below its body, behind its
# pin edge (run 025), so the east side puts the descriptor next to the lane
# and the next macro outside it.
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank] } {
    continue
  }
  if { $master eq "fakeram_256x64" } {
    dict set banks $bank descriptor $inst
  } elseif { $master eq "fakeram7_256x32" } {
    dict set banks $bank next $inst
  }
}
if { [dict size $banks] != 8 } {
  utl::error FLW 934 "expected 8 pool banks, found [dict size $banks]"
}

set spine_x0 [expr { $core_x0 + $port_width + $::env(SIDE_CHANNEL) }]
set spine_x1 [expr { $core_x1 - $port_width - $::env(SIDE_CHANNEL) }]
set corridor_y0 [expr { $core_y0 + $port_height }]
set corridor_y1 [expr { $core_y1 - $port_height }]
set channel 4.32
set row_gap 1.08
set macro_height [lindex [size_um [dict get $banks 0 descriptor]] 1]

# Each pair of banks is centred on two neighbouring bump rows where the
# half of the spine has room, so that a bank draws its current from the
# bumps straight above it. Otherwise the pair is stacked at the corridor.
set pitch $::env(BUMP_PITCH)
set offset $::env(BUMP_OFFSET)
set half [expr { $macro_height / 2 }]
set row_north [expr { int(ceil(($corridor_y1 + $half - $offset) / $pitch)) }]
set north [list [expr { $offset + $row_north * $pitch - $half }] \
                [expr { $offset + ($row_north + 1) * $pitch - $half }]]
if { [lindex $north 1] + $macro_height > $core_y1 } {
  set north [list $corridor_y1 [expr { $corridor_y1 + $macro_height + $row_gap }]]
}
set row_south [expr { int(floor(($corridor_y0 - $half - $offset) / $pitch)) }]
set south [list [expr { $offset + $row_south * $pitch - $half }] \
                [expr { $offset + ($row_south - 1) * $pitch - $half }]]
if { [lindex $south 1] < $core_y0 } {
  set south [list [expr { $corridor_y0 - $macro_height }] \
                  [expr { $corridor_y0 - 2 * $macro_height - $row_gap }]]
}

dict for {bank macros} $banks {
  set descriptor [dict get $macros descriptor]
  set next [dict get $macros next]
  lassign [size_um $descriptor] descriptor_width
  lassign [size_um $next] next_width
  set row [expr { $bank % 2 }]
  if { $bank < 4 } {
    set y [lindex $north $row]
  } else {
    set y [lindex $south $row]
  }
  if { ($bank % 4) < 2 } {
    place $descriptor $spine_x0 $y MY
    place $next [expr { $spine_x0 + $descriptor_width + $channel }] $y MY
  } else {
    place $next [expr { $spine_x1 - $next_width }] $y R0
    place $descriptor [expr { $spine_x1 - $next_width - $channel - $descriptor_width }] $y R0
  }
}

# ----------------------------------------------------------------------------
# East output and credit registers
# ----------------------------------------------------------------------------

# The dequeue outputs have 236 ps inside the top at 1.0 ns against a 730 ps
# budget outside it. Left to the placer, some of their registers stayed in
# the spine, 150 um from the east pins, and missed by up to 131 ps. A
# region at the corridor's east end holds them next to their pins, so the
# long wire falls in the full-cycle path from the banks instead. The
# credit inputs have the same 236 ps, and their registers missed by up to
# 49.8 ps outside the region (run 022), so they are held there too.
set region_width 16.0
set region [odb::dbRegion_create $block east_outputs]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr { round(($core_x1 - $region_width) * $dbu) }] \
  [expr { round($corridor_y0 * $dbu) }] [expr { round($core_x1 * $dbu) }] [expr { round($corridor_y1 * $dbu) }]
set group [odb::dbGroup_create $region east_outputs]
set members 0
foreach inst [$block getInsts] {
  if { [regexp {^u_pool\.g_port\\?\[\d\\?\]\.u_east\.(deq_(data|valid)_q|credit_q)} [$inst getName]] } {
    $group addInst $inst
    incr members
  }
}
utl::info FLW 933 [format "%d dequeue output and credit registers held in %.1f x %.1f um at the corridor's east end" \
  $members $region_width [expr { $corridor_y1 - $corridor_y0 }]]

