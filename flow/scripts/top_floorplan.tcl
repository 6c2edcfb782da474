# ============================================================================
# top_floorplan.tcl   Top outline from the cross and utilisation
# ============================================================================

source $::env(FLOW_SCRIPTS)/util.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_size { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    utl::error FLW 912 "no master $name"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr { [$master getWidth] / double($dbu) }] [expr { [$master getHeight] / double($dbu) }]
}

proc port_bits { block pattern } {
  set count 0
  foreach bterm [$block getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      incr count
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Parts of the cross
# ----------------------------------------------------------------------------

lassign [master_size egs_port] port_width port_height
lassign [master_size fakeram_256x64] descriptor_width macro_height
lassign [master_size fakeram7_256x32] next_width
lassign [swapped_areas $block] cell_area sram_area partition_area

set margin $::env(CORE_MARGIN)
set halo $::env(MACRO_ROWS_HALO_X)
set channel 4.32
set utilization [expr { $::env(CORE_UTILIZATION) / 100.0 }]

# Each partition is placed 0.192 um inside its core corner, so that
# place_macro can move it onto the top's tracks.
set snap 0.192

# Spine, from each partition's pin edge inward: a side channel for the
# partition's buffers, the descriptor column, a routing channel for its
# pins, the next column and its keep-out, then the crossbar lane.
set spine_min [expr { 2 * ($::env(SIDE_CHANNEL) + $descriptor_width + $channel + $next_width + $halo) \
  + $::env(LANE_WIDTH) }]
if { 2 * $macro_height + 1.08 > $port_height } {
  utl::error FLW 913 "two banks do not fit beside a partition of height $port_height"
}

# The corridor's arms carry the enqueue streams west of the spine and the
# dequeue and credit bits east of it on the horizontal layers M4 and M6,
# of which CORRIDOR_TRACK_SHARE is left to them. The wider arm sets it.
set tracks_per_um 0.0
foreach layer {M4 M6} {
  set pitch [expr { [[[ord::get_db_tech] findLayer $layer] getPitchY] / double($dbu) }]
  set tracks_per_um [expr { $tracks_per_um + 1.0 / $pitch }]
}
set west_bits [port_bits $block enq*]
set east_bits [port_bits $block deq*]
set corridor_min [expr { max($west_bits, $east_bits) / ($tracks_per_um * $::env(CORRIDOR_TRACK_SHARE)) }]

utl::info FLW 917 [format "spine at least %.2f um, corridor at least %.2f um for %d west and %d east bits" \
  $spine_min $corridor_min $west_bits $east_bits]

# ----------------------------------------------------------------------------
# Area outside the partitions
# ----------------------------------------------------------------------------

# Hooks are sourced inside a procedure, so the sizes reach the procedures
# below as a dictionary.
set cross [dict create port_width $port_width port_height $port_height snap $snap \
  cell_area $cell_area sram_area $sram_area]

# Core width on the site and M5 grids, height on the row and M4 grids
proc core_size { cross spine corridor } {
  dict with cross {
    list [snap_up [expr { 2 * ($port_width + $snap) + $spine }] 0.432] \
         [snap_up [expr { 2 * ($port_height + $snap) + $corridor }] 2.16]
  }
}

# Taps stand at both ends of every row segment and every 25 um along it.
# Rows beside the partitions run only across the spine, cut by the bank
# columns into five segments, and corridor rows run across the core.
proc top_tap_area { cross core_width core_height } {
  dict with cross {
    set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
    set spine [expr { $core_width - 2 * ($port_width + $snap) }]
    set band_rows [expr { 2 * ($port_height + $snap) / 0.27 }]
    set corridor_rows [expr { $core_height / 0.27 - $band_rows }]
    set taps [expr { $band_rows * ($spine / 25.0 + 10) + $corridor_rows * ($core_width / 25.0 + 2) }]
    expr { $taps * [master_area_um2 $tap [[ord::get_db_block] getDbUnitsPerMicron]] }
  }
}

proc top_utilization { cross spine corridor } {
  lassign [core_size $cross $spine $corridor] width height
  dict with cross {
    set free [expr { $width * $height - 4 * $port_width * $port_height }]
    set used [expr { $cell_area + [top_tap_area $cross $width $height] + $sram_area }]
  }
  list [expr { $used / $free }] $used $free
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The smallest cross is the densest. Where it is still above the target,
# the shorter side grows until the target is met. Where it is below, the
# target can not be reached with the cross, and the smallest cross stands.
set spine $spine_min
set corridor $corridor_min
lassign [top_utilization $cross $spine $corridor] used_share used_area free_area
# The estimate counts the synthesized cells, before the repairs of
# placement add about a quarter to their area, so it reads low. The
# placed design is measured by the floorplan check.
if { $used_share < $utilization } {
  utl::info FLW 918 [format "estimated utilisation %.1f%% at the smallest cross, from %.0f um2 of\
 synthesized cells, taps and SRAMs; the spine takes %.0f um2 beside the partitions" \
    [expr { 100 * $used_share }] $used_area [expr { 2 * ($port_height + $snap) * $spine }]]
}
while { $used_share > $utilization } {
  lassign [core_size $cross $spine $corridor] width height
  if { $height < $width } {
    set corridor [expr { $corridor + 2.16 }]
  } else {
    set spine [expr { $spine + 0.432 }]
  }
  lassign [top_utilization $cross $spine $corridor] used_share used_area free_area
}

# Aspect within 1.3, by growing the shorter side
lassign [core_size $cross $spine $corridor] core_width core_height
while { max($core_width, $core_height) / min($core_width, $core_height) > 1.3 } {
  if { $core_height < $core_width } {
    set corridor [expr { $corridor + 2.16 }]
  } else {
    set spine [expr { $spine + 0.432 }]
  }
  lassign [core_size $cross $spine $corridor] core_width core_height
}

# A bump whose pad the die's edge cuts feeds nothing, so an edge that falls
# inside a pad moves out past it. The die starts at the origin of the bump
# grid.
proc cuts_pad { edge } {
  set pitch $::env(BUMP_PITCH)
  set half [expr { $::env(BUMP_PAD) / 2.0 }]
  set nearest [expr { $::env(BUMP_OFFSET) + round(($edge - $::env(BUMP_OFFSET)) / $pitch) * $pitch }]
  expr { abs($edge - $nearest) < $half }
}
while { [cuts_pad [expr { $core_width + 2 * $margin }]] } {
  set spine [expr { $spine + 0.432 }]
  lassign [core_size $cross $spine $corridor] core_width core_height
}
while { [cuts_pad [expr { $core_height + 2 * $margin }]] } {
  set corridor [expr { $corridor + 2.16 }]
  lassign [core_size $cross $spine $corridor] core_width core_height
}
lassign [top_utilization $cross $spine $corridor] used_share used_area free_area

set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

# The explicit areas replace the stock utilisation rule, which counts
# neither the scan flops nor the taps, nor leaves out the partitions.
unset ::env(CORE_UTILIZATION)

utl::info FLW 915 [format "cells %.0f um2, SRAMs %.0f um2, partitions %.0f um2, taps about %.0f um2" \
  $cell_area $sram_area $partition_area [expr { $used_area - $cell_area - $sram_area }]]
utl::info FLW 916 [format "top die %.3f x %.3f um, spine %.2f um (least %.2f), corridor %.2f um (least %.2f), utilisation %.1f%%" \
  $die_width $die_height \
  [expr { $core_width - 2 * ($port_width + $snap) }] $spine_min \
  [expr { $core_height - 2 * ($port_height + $snap) }] $corridor_min \
  [expr { 100 * $used_share }]]
