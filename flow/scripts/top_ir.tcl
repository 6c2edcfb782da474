# ============================================================================
# top_ir.tcl   Static drop of the top fed at its bump pads
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/ir_tables.tcl
check_power_runs [list $::env(IR_TOP_POWER) $::env(IR_TOP_RUN) $::env(IR_PORT_POWER) $::env(IR_PORT_RUN)]
load_design $::env(IR_STAGE).odb $::env(IR_STAGE).sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(REPORTS_DIR)/ir
file mkdir $out

source $::env(FLOW_SCRIPTS)/upper_layers.tcl

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# The points under the bump pads are those that sign-off is given
set sources [open $::env(IR_SOURCES)]
set text [read $sources]
close $sources
foreach net {VDD VSS} {
  if { ![regexp "sources.$net = \\\[(\[^\n\]*)\\\]\n" $text -> list] } {
    error "no sources.$net in $::env(IR_SOURCES)"
  }
  set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list]
  if { [llength $points] == 0 } {
    error "no M9 point in sources.$net of $::env(IR_SOURCES)"
  }
  set volts [expr { $net eq "VDD" ? $::env(IR_VOLTS) : 0.0 }]
  set vsrc [open $out/$net.vsrc w]
  foreach {match x y} $points {
    puts $vsrc [format "%.3f, %.3f, 1.6, %.3f" $x $y $volts]
  }
  close $vsrc
  utl::info FLW 949 "[expr { [llength $points] / 3 }] feed points on $net"
}

# ----------------------------------------------------------------------------
# Powers
# ----------------------------------------------------------------------------

# Each instance of the top takes its power on the sign-off workload, read
# from that run's table. Banks take the specification's figure for their
# size in place of their Liberty's, and each partition its own run's logic
# power and four banks at that figure. Everything is then scaled by the
# margin factor of the drop limit.
set scale $::env(IR_SCALE)
set bank_mw [dict create fakeram_256x64 $::env(IR_SRAM_WIDE_MW) fakeram7_256x32 $::env(IR_SRAM_NARROW_MW)]

set port_logic_mw 0.0
dict for {name entry} [read_power_table $::env(IR_PORT_POWER)] {
  lassign $entry cell watts
  if { ![dict exists $bank_mw $cell] } {
    set port_logic_mw [expr { $port_logic_mw + 1e3 * $watts }]
  }
}
set port_mw [expr { $port_logic_mw + 4 * [dict get $bank_mw fakeram_256x64] }]

set top_powers [read_power_table $::env(IR_TOP_POWER)]
set powers {}
set kinds [dict create]
set logic_mw 0.0
set missing 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if { [dict exists $bank_mw $master] } {
    lappend powers $inst [dict get $bank_mw $master]
    dict set kinds $name banks
  } elseif { [[$inst getMaster] isBlock] } {
    lappend powers $inst $port_mw
    dict set kinds $name partitions
  } elseif { [dict exists $top_powers $name] } {
    set mw [expr { 1e3 * [lindex [dict get $top_powers $name] 1] }]
    lappend powers $inst $mw
    set logic_mw [expr { $logic_mw + $mw }]
  } elseif { [[$inst getMaster] getType] ne "CORE_SPACER" && ![regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
    incr missing
  }
}
if { $missing > 0 } {
  error "$missing cells of the layout have no power in $::env(IR_TOP_POWER)"
}

set total_mw 0.0
foreach corner [sta::corners] {
  set corner_name [$corner name]
  foreach {inst mw} $powers {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr { $scale * $mw * 1e-3 }] -corner $corner_name
  }
}
foreach {inst mw} $powers {
  set total_mw [expr { $total_mw + $scale * $mw }]
}
utl::info FLW 950 [format "power %.1f mW at %.2f x: top cells %.1f mW, partitions %.1f mW each, banks %.1f and %.1f mW" \
  $total_mw $scale [expr { $scale * $logic_mw }] [expr { $scale * $port_mw }] \
  [expr { $scale * [dict get $bank_mw fakeram_256x64] }] [expr { $scale * [dict get $bank_mw fakeram7_256x32] }]]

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

# ----------------------------------------------------------------------------
# Worst drop by load
# ----------------------------------------------------------------------------

# A partition's or bank's current is drawn at its pins, so its figure is
# the worst node among them. The limit is the top's share of the drop at
# this scale.
set limit_pct $::env(IR_LIMIT_PCT)
set summary [open $out/summary.txt w]
set failed 0
foreach net {VDD VSS} {
  set worst [dict create cells -1.0 banks -1.0 partitions -1.0]
  set where [dict create cells - banks - partitions -]
  foreach node [read_node_drops $out/$net.voltage.csv $net $::env(IR_VOLTS)] {
    lassign $node name x y drop
    set kind [expr { [dict exists $kinds $name] ? [dict get $kinds $name] : "cells" }]
    if { $drop > [dict get $worst $kind] } {
      dict set worst $kind $drop
      dict set where $kind "$name ($x, $y)"
    }
  }
  foreach kind {cells banks partitions} {
    if { [dict get $where $kind] eq "-" } {
      error "no node of the $kind in $net.voltage.csv"
    }
  }
  foreach kind {cells banks partitions} {
    set pct [expr { 100.0 * [dict get $worst $kind] / $::env(IR_VOLTS) }]
    set verdict [expr { $pct <= $limit_pct ? "pass" : "FAIL" }]
    if { $verdict eq "FAIL" } {
      set failed 1
    }
    set line [format "%-4s %-4s %-10s %6.2f mV %5.2f%% (limit %.3f%%) at %s" $verdict $net $kind \
      [expr { 1000.0 * [dict get $worst $kind] }] $pct $limit_pct [dict get $where $kind]]
    puts $summary $line
    utl::info FLW 951 $line
  }
}
close $summary
if { $failed } {
  utl::error FLW 952 "IR DROP FAIL at [format %.2f $scale] x: a load is over [format %.3f $limit_pct]%"
}
utl::info FLW 953 "IR DROP PASS at [format %.2f $scale] x"
