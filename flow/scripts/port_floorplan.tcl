# ============================================================================
# port_floorplan.tcl   Partition outline from the synthesised area
# ============================================================================

source $::env(FLOW_SCRIPTS)/util.tcl

# ----------------------------------------------------------------------------
# Area to place
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
lassign [swapped_areas $block] cell_area macro_area
set utilization [expr { $::env(CORE_UTILIZATION) / 100.0 }]
set aspect $::env(CORE_ASPECT_RATIO)

# Taps depend on the outline, so the size is solved twice.
set tap_area 0.0
for { set pass 0 } { $pass < 2 } { incr pass } {
  set core_area [expr { ($cell_area + $tap_area + $macro_area) / $utilization }]
  set width [expr { sqrt($core_area / $aspect) }]
  set height [expr { $width * $aspect }]
  set tap_area [tap_area_estimate $width $height]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Width on the site and M5 grids, height on the row and M4 pin grids
set core_width [snap_up $width 0.432]
set core_height [snap_up $height 2.16]
set margin $::env(CORE_MARGIN)
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

# The explicit areas replace the stock utilisation rule, which counts
# neither the scan flops nor the taps.
unset ::env(CORE_UTILIZATION)

utl::info FLW 910 [format "cells %.0f um2, taps %.0f um2, macros %.0f um2" \
  $cell_area $tap_area $macro_area]
utl::info FLW 911 [format "partition die %.3f x %.3f um, core %.3f x %.3f um, utilisation %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr { 100.0 * ($cell_area + $tap_area + $macro_area) / ($core_width * $core_height) }]]
