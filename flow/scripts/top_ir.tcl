# ============================================================================
# top_ir.tcl   Static drop of the top fed at its bump pads
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(IR_STAGE).odb $::env(IR_STAGE).sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { [$die dx] / double($dbu) }]
set die_height [expr { [$die dy] / double($dbu) }]
set out $::env(REPORTS_DIR)/ir
file mkdir $out

source $::env(FLOW_SCRIPTS)/upper_layers.tcl

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# Each bump feeds five points on its own net's M9 strap under its 16 um pad,
# 3 um apart. VDD takes the bumps with an even sum of column and row.
set pitch $::env(BUMP_PITCH)
set offset $::env(BUMP_OFFSET)
set points [dict create VDD {} VSS {}]
set pad_half [expr { $::env(BUMP_PAD) / 2.0 }]
for { set column 0 } { $offset + $column * $pitch + $pad_half <= $die_width } { incr column } {
  for { set row 0 } { $offset + $row * $pitch + $pad_half <= $die_height } { incr row } {
    set net [expr { ($column + $row) % 2 == 0 ? "VDD" : "VSS" }]
    set x [expr { $offset + $column * $pitch + ($net eq "VDD" ? -3.2 : 3.2) }]
    set y [expr { $offset + $row * $pitch }]
    foreach step {-6 -3 0 3 6} {
      dict lappend points $net [list $x [expr { $y + $step }]]
    }
  }
}

set toml [open $out/power_sources.toml w]
puts $toml "\[power\]"
foreach net {VDD VSS} {
  set volts [expr { $net eq "VDD" ? $::env(IR_VOLTS) : 0.0 }]
  set vsrc [open $out/$net.vsrc w]
  set entries {}
  foreach point [dict get $points $net] {
    lassign $point x y
    puts $vsrc [format "%.3f, %.3f, 1.6, %.3f" $x $y $volts]
    lappend entries [format {["M9", %.3f, %.3f]} $x $y]
  }
  close $vsrc
  puts $toml "sources.$net = \[[join $entries {, }]\]"
}
close $toml

# ----------------------------------------------------------------------------
# Powers
# ----------------------------------------------------------------------------

# The estimate spreads the logic's share of the peak power over the
# standard cells by area, puts each bank at its Liberty figure, and gives
# each partition its logic share and its own four banks.
set db [ord::get_db]
set cell_area 0.0
set partitions {}
set srams {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master isBlock] && [string match fakeram* [$master getName]] } {
    lappend srams $inst
  } elseif { [$master isBlock] } {
    lappend partitions $inst
  } elseif { ![string match TAPCELL* [$master getName]] } {
    lappend cells [list $inst $area]
    set cell_area [expr { $cell_area + $area }]
  }
}
# A partition's logic area follows from its outline at its utilisation.
set port [[lindex $partitions 0] getMaster]
set sram [$db findMaster fakeram_256x64]
set port_cell_area [expr { ([$port getWidth] / double($dbu) - 2 * $::env(CORE_MARGIN)) \
  * ([$port getHeight] / double($dbu) - 2 * $::env(CORE_MARGIN)) * $::env(IR_PORT_UTILIZATION) / 100.0 \
  - 4 * [$sram getWidth] * [$sram getHeight] / double($dbu * $dbu) }]
set sram_power $::env(IR_SRAM_MW)
set logic_power [expr { $::env(IR_TOTAL_MW) - $sram_power * ([llength $srams] + 4 * [llength $partitions]) }]
set logic_area [expr { $cell_area + [llength $partitions] * $port_cell_area }]
set density [expr { $logic_power / $logic_area }]

foreach corner [sta::corners] {
  set corner_name [$corner name]
  foreach item $cells {
    lassign $item inst area
    set_pdnsim_inst_power -inst [$inst getName] -power [expr { $density * $area * 1e-3 }] -corner $corner_name
  }
  foreach inst $srams {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr { $sram_power * 1e-3 }] -corner $corner_name
  }
  foreach inst $partitions {
    set_pdnsim_inst_power -inst [$inst getName] \
      -power [expr { ($density * $port_cell_area + 4 * $sram_power) * 1e-3 }] -corner $corner_name
  }
}
utl::info FLW 950 [format "power %.1f mW: logic %.1f mW over %.0f um2, %d banks at %.2f mW, partitions %.1f mW each" \
  $::env(IR_TOTAL_MW) $logic_power $logic_area [llength $srams] $sram_power \
  [expr { $density * $port_cell_area + 4 * $sram_power }]]

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

set corner_name [[lindex [sta::corners] 0] name]
foreach net {VDD VSS} {
  set volts [expr { $net eq "VDD" ? $::env(IR_VOLTS) : 0.0 }]
  set_pdnsim_net_voltage -net $net -voltage $volts -corner $corner_name
  analyze_power_grid -net $net -corner $corner_name -vsrc $out/$net.vsrc \
    -voltage_file $out/$net.voltage.csv
}
