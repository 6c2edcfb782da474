# ============================================================================
# placement_damage.tcl   Breaks each placement gate once
# ============================================================================

set block [ord::get_db_block]

# Constraints: an output left without a delay, and a query that matches nothing
unset_output_delay -clock clk [get_ports cfg_ack]
set ::env(FLOW_SDC) [file join [file dirname [info script]] placement_unmatched.sdc]

# Macros: the second counter bank moved onto the first
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeram_256x64" } {
    lappend banks $inst
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
[lindex $banks 1] setPlacementStatus PLACED
[lindex $banks 1] setLocation {*}[[lindex $banks 0] getLocation]

# Supplies: one flop taken off VDD
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    [$inst findITerm VDD] disconnect
    break
  }
}
