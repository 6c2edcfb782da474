# ============================================================================
# floorplan_top_damage.tcl   Breaks the top's partition and channel rules
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Orientation: u_port0 mirrored in place, its pin edge toward the west pins
set port [$block findInst u_port0]
set x [[$port getBBox] xMin]
set y [[$port getBBox] yMin]
$port setPlacementStatus PLACED
$port setOrient MY
$port setLocation $x $y

# Channel: a descriptor bank moved 20 um up, which opens part of the gap
# between its next bank and the partition beside them
foreach inst [$block getInsts] {
  if { [string match {u_pool.g_bank*4*.u_desc_ram.u_macro} [$inst getName]] } {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr { $y + 20 * $dbu }]
  }
}
