# ============================================================================
# top_floorplan.tcl   Top outline from the cross and the bump grid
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
set pitch $::env(BUMP_PITCH)
set utilization [expr { $::env(CORE_UTILIZATION) / 100.0 }]

# Spine, from the partition's pin edge inward: a side channel for the
# partition's buffers, the descriptor column, a routing channel for its pins,
# the next column and its keep-out, then the crossbar lane in the middle.
set spine_min [expr { 2 * ($::env(SIDE_CHANNEL) + $descriptor_width + $channel + $next_width + $halo) \
  + $::env(LANE_WIDTH) }]
set corridor_min $::env(CORRIDOR_HEIGHT)
if { 2 * $macro_height + 1.08 > $port_height } {
  utl::error FLW 913 "two banks do not fit beside a partition of height $port_height"
}

# ----------------------------------------------------------------------------
# Outline on the bump grid
# ----------------------------------------------------------------------------

set width_min [expr { 2 * $port_width + $spine_min + 2 * $margin }]
set height_min [expr { 2 * $port_height + $corridor_min + 2 * $margin }]

# The smallest die in whole bump pitches that holds the cross, keeps the
# aspect within 1.3 and leaves utilisation at or under the target.
set best {}
for { set width [snap_up $width_min $pitch] } { $width <= [snap_up $width_min $pitch] + 10 * $pitch } { set width [expr { $width + $pitch }] } {
  for { set height [snap_up $height_min $pitch] } { $height <= [snap_up $height_min $pitch] + 10 * $pitch } { set height [expr { $height + $pitch }] } {
    if { max($width, $height) / min($width, $height) > 1.3 } {
      continue
    }
    set core_area [expr { ($width - 2 * $margin) * ($height - 2 * $margin) - $partition_area }]
    set tap_area [tap_area_estimate [expr { $width - 2 * $margin }] [expr { $height - 2 * $margin }]]
    set used [expr { ($cell_area + $tap_area + $sram_area) / $core_area }]
    if { $used > $utilization } {
      continue
    }
    if { $best eq "" || $width * $height < [lindex $best 0] * [lindex $best 1] } {
      set best [list $width $height $used]
    }
  }
}
if { $best eq "" } {
  utl::error FLW 914 "no die within ten bump pitches of the cross meets the utilisation"
}
lassign $best die_width die_height used

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $die_width - $margin }] [expr { $die_height - $margin }]]

# The explicit areas replace the stock utilisation rule, which counts
# neither the scan flops nor the taps, nor leaves out the partitions.
unset ::env(CORE_UTILIZATION)

utl::info FLW 915 [format "cells %.0f um2, SRAMs %.0f um2, partitions %.0f um2" \
  $cell_area $sram_area $partition_area]
utl::info FLW 916 [format "top die %.0f x %.0f um, spine %.2f um (least %.2f), corridor %.2f um (least %.2f), utilisation %.1f%%" \
  $die_width $die_height \
  [expr { $die_width - 2 * $margin - 2 * $port_width }] $spine_min \
  [expr { $die_height - 2 * $margin - 2 * $port_height }] $corridor_min \
  [expr { 100 * $used }]]
