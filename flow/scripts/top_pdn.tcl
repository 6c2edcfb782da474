# ============================================================================
# top_pdn.tcl   Top power grid from the rails to the bump straps
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Bump straps
# ----------------------------------------------------------------------------

# Bumps lie on a checkerboard at BUMP_PITCH, the first BUMP_OFFSET from the
# die's lower-left corner. Every bump line holds both nets, so each gets a
# VDD and a VSS strap, 3.0 um either side of its centre and both under the
# 16 um pad. A pad feeds only its own net's strap. Three more pairs run
# between bump lines, 12 um apart, at the deck's 2.0 um width limit. M8 and
# M9 carry power only, and at 0.4 ohm a square their spread from the bumps
# sets most of the drop: with a pair every 16 um the top's VSS reached
# 1.80% at u_port2 (limit 1.9%, run 016). 12 um is the smallest pitch that
# pdngen takes for two 2.0 um straps 3.0 um off the bump centre.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch $::env(BUMP_PITCH)
set strap_width 2.0
set strap_spacing [expr { 2 * 3.0 - $strap_width }]
set first_center [expr { $::env(BUMP_OFFSET) - 3.0 }]
set offset_x [expr { $first_center - [$core xMin] / double($dbu) }]
set offset_y [expr { $first_center - [$core yMin] / double($dbu) }]

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# M5 and M6 straps feed the top's own cells in the spine and the corridor.
# M7 runs over everything and meets the partitions' M6 straps. M5 at 4.32 um
# puts a strap beside each bank's pin edge, where the SRAM clock buffers
# sit.
#
# A bank edge inside an M6 strap left M6 bends at the V5 arrays of the bank
# grid (M6.AUX.3, run 010). The M6 offset is chosen, on a 0.024 um step,
# to hold the pairs as far from every bank's lower and upper edge as the
# banks' positions allow. The offset places the first strap's centre, so a
# pair starts half a strap below it.
set m6_pitch 8.64
set m6_pair [expr { 2 * 0.288 + 0.096 }]
set m6_half 0.144
set core_y0 [expr { [$core yMin] / double($dbu) }]
set bank_edges {}
foreach inst [$block getInsts] {
  if { [string match fakeram* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    lappend bank_edges [expr { [$box yMin] / double($dbu) - $core_y0 }] \
      [expr { [$box yMax] / double($dbu) - $core_y0 }]
  }
}
set m6_offset 0.0
set m6_clearance -1.0
for { set step 0 } { $step * 0.024 < $m6_pitch } { incr step } {
  set offset [expr { $step * 0.024 }]
  set clearance $m6_pitch
  foreach edge $bank_edges {
    set phase [expr { fmod($edge - $offset + $m6_half + 10 * $m6_pitch, $m6_pitch) }]
    set distance [expr { $phase < $m6_pair ? 0.0 : min($phase - $m6_pair, $m6_pitch - $phase) }]
    set clearance [expr { min($clearance, $distance) }]
  }
  if { $clearance > $m6_clearance + 1e-6 } {
    set m6_offset $offset
    set m6_clearance $clearance
  }
}
if { $m6_clearance < 0.3 } {
  utl::error FLW 951 [format "no M6 offset keeps 0.3 um from the bank edges (best %.3f um)" $m6_clearance]
}
utl::info FLW 950 [format "M6 straps at offset %.3f um, %.3f um from the nearest bank edge" \
  $m6_offset $m6_clearance]
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 2.16
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 1.08
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing \
  -pitch [expr { $pitch / 4.0 }] -offset $offset_y -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
  -pitch [expr { $pitch / 4.0 }] -offset $offset_x -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 and V8 arrays break the cut spacing of the kit's rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Pool banks
# ----------------------------------------------------------------------------

define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram7_256x32} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The partitions bring their own grid up to M6 pins. The top's M7 straps
# cross them and join those pins by V6 alone.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells {egs_port}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}
