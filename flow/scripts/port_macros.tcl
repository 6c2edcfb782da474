# ============================================================================
# port_macros.tcl   Counter banks in a 2 x 2 group at the far edge
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr { [$core xMin] / double($dbu) }]
set core_y [expr { [$core yMin] / double($dbu) }]

set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x64" } {
    lappend banks $inst
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
if { [llength $banks] != 4 } {
  utl::error FLW 930 "expected 4 counter banks, found [llength $banks]"
}

# ----------------------------------------------------------------------------
# Group geometry
# ----------------------------------------------------------------------------

# The pins lie on the macro's left edge, so MY turns them east toward the
# logic. The west column's pins face the back of the east column across a
# routing channel, and leave on M5 and M6 over the east column.
set master [[lindex $banks 0] getMaster]
set macro_width [expr { [$master getWidth] / double($dbu) }]
set macro_height [expr { [$master getHeight] / double($dbu) }]
set channel 4.32
set row_gap 1.08

set column_x [list \
  [expr { $core_x + $macro_width + $channel }] \
  $core_x]
set row_y [list \
  $core_y \
  [expr { $core_y + $macro_height + $row_gap }]]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Banks 0 and 1 take the column next to the logic, the pair nearest the
# enqueue pins at the south end of the pin edge.
foreach inst $banks position {{0 0} {0 1} {1 0} {1 1}} {
  lassign $position column row
  place_macro -macro_name [$inst getName] \
    -location [list [lindex $column_x $column] [lindex $row_y $row]] \
    -orientation MY
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 931 [format "%s at (%.3f %.3f) %s" [$inst getName] \
    [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] [$inst getOrient]]
}
