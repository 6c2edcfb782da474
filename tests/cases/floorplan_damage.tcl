# ============================================================================
# floorplan_damage.tcl   Breaks each floorplan and scan target once
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_master { name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $name } {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Settings: a routing layer above the limit, a utilisation far off its target
set ::env(MAX_ROUTING_LAYER) M7
set ::env(CORE_UTILIZATION) 60

# Utilisation: 2,000 unplaced buffers
set buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
for { set index 0 } { $index < 2000 } { incr index } {
  odb::dbInst_create $block $buffer "damage_buffer_$index"
}

# Orientation: the first bank turned R0 in place, its pins away from the logic
set banks [find_master fakeram_256x64]
set bank [lindex $banks 0]
set x [[$bank getBBox] xMin]
set y [[$bank getBBox] yMin]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setLocation $x $y

# Channel: the last bank lifted 12 um, leaving an empty gap above its neighbour
set bank [lindex $banks end]
$bank setPlacementStatus PLACED
lassign [$bank getLocation] x y
$bank setLocation $x [expr { $y + 12 * $dbu }]

# Aspect: the die stretched to twice its width
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr { 2 * [$die xMax] }] [$die yMax]]

# Pins: enq_valid moved to the far edge and onto M7
place_pin -pin_name enq_valid -layer M7 -location {0.0 60.0} -pin_size {0.032 0.032}

# Chains: one flop's scan input taken off its chain
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    [$inst findITerm SI] disconnect
    break
  }
}
