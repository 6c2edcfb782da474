# ============================================================================
# port_pins.tcl   Partition pins on the edge facing the spine
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr { [[$block getDieArea] dy] / double($dbu) }]
set edge [dict get $::env(PIN_SIDES) *]

proc ports_matching { block patterns } {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# ----------------------------------------------------------------------------
# Regions along the edge
# ----------------------------------------------------------------------------

# The low end of the edge faces the top's corridor in every copy (MX turns
# the southern copies over), so enqueue and credit enter there. The pool
# traffic takes the middle, and the register bus, BIST and scan the far end.
set regions {
  {0.02 0.30 {enq_* deq_credit}}
  {0.30 0.74 {pool_*}}
  {0.74 0.78 {clk rst_n}}
  {0.78 0.98 {cfg_* bist_* scan_*}}
}

foreach region $regions {
  lassign $region low high patterns
  set names [ports_matching $block $patterns]
  set_io_pin_constraint -pin_names $names \
    -region [format "%s:%.3f-%.3f" $edge [expr { $low * $die_height }] [expr { $high * $die_height }]]
}
