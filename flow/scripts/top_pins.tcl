# ============================================================================
# top_pins.tcl   Top pins on the corridor ends and the north of the spine
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# The corridor and spine are found from the placed partitions.
set port0 [[$block findInst u_port0] getBBox]
set port3 [[$block findInst u_port3] getBBox]
set corridor_y0 [expr { [$port3 yMax] / double($dbu) }]
set corridor_y1 [expr { [$port0 yMin] / double($dbu) }]
set spine_x0 [expr { [$port0 xMax] / double($dbu) }]
set spine_x1 [expr { [$port3 xMin] / double($dbu) }]

proc ports_matching { block pattern taken } {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND} || [dict exists $taken $name] } {
      continue
    }
    if { [string match $pattern $name] } {
      lappend names $name
    }
  }
  return $names
}

set regions [dict create \
  left   [format "left:%.3f-%.3f" $corridor_y0 $corridor_y1] \
  right  [format "right:%.3f-%.3f" $corridor_y0 $corridor_y1] \
  top    [format "top:%.3f-%.3f" $spine_x0 $spine_x1]]

set taken {}
foreach {pattern side} $::env(PIN_SIDES) {
  set names [ports_matching $block $pattern $taken]
  foreach name $names {
    dict set taken $name 1
  }
  set_io_pin_constraint -pin_names $names -region [dict get $regions $side]
}
