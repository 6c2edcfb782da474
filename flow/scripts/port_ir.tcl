# ============================================================================
# port_ir.tcl   Static drop of the partition fed at its M6 pins
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/ir_tables.tcl
check_power_runs [list $::env(IR_PORT_POWER) $::env(IR_PORT_RUN)]
load_design $::env(IR_STAGE).odb $::env(IR_STAGE).sdc

set block [ord::get_db_block]
set out $::env(REPORTS_DIR)/ir
file mkdir $out

# ----------------------------------------------------------------------------
# Powers
# ----------------------------------------------------------------------------

# Cells take their power on the sign-off workload from that run's table.
# The banks take IR_SRAM_WIDE_MW, or with "liberty" their Liberty's figure
# from the same table.
set table_path $::env(IR_PORT_POWER)
set table_mw [dict create]
dict for {name entry} [read_power_table $table_path] {
  dict set table_mw $name [expr { 1e3 * [lindex $entry 1] }]
}

set scale $::env(IR_SCALE)
set bank_mw $::env(IR_SRAM_WIDE_MW)
if { $bank_mw ne "liberty" && ![string is double -strict $bank_mw] } {
  error "IR_SRAM_WIDE_MW is neither a power in mW nor liberty: $bank_mw"
}
set powers {}
set logic_mw 0.0
set banks_mw 0.0
set banks 0
set missing {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  if { $master eq "fakeram_256x64" } {
    if { $bank_mw ne "liberty" } {
      set mw $bank_mw
    } elseif { [dict exists $table_mw $name] } {
      set mw [dict get $table_mw $name]
    } else {
      lappend missing $name
      continue
    }
    set banks_mw [expr { $banks_mw + $mw }]
    incr banks
  } elseif { [dict exists $table_mw $name] } {
    set mw [dict get $table_mw $name]
    set logic_mw [expr { $logic_mw + $mw }]
  } else {
    if { [[$inst getMaster] getType] ne "CORE_SPACER" && ![regexp {^(TAPCELL|FILLER|DECAP)} $master] } {
      lappend missing $name
    }
    continue
  }
  lappend powers $inst $mw
}
if { [llength $missing] > 0 } {
  error "[llength $missing] instances have no power in $table_path, first [lindex $missing 0]"
}
if { $banks != 4 } {
  error "$banks banks in the layout, 4 expected"
}

foreach corner [sta::corners] {
  foreach {inst mw} $powers {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr { $scale * $mw * 1e-3 }] \
      -corner [$corner name]
  }
}
utl::info FLW 980 [format "power %.2f mW at %.2f x: cells %.2f mW, banks %.2f mW (%s)" \
  [expr { $scale * ($logic_mw + $banks_mw) }] $scale [expr { $scale * $logic_mw }] \
  [expr { $scale * $banks_mw }] [expr { $bank_mw eq "liberty" ? "Liberty" : "$bank_mw mW each" }]]

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

# With no source file the solver feeds each net over its block pins, the
# M6 straps that the top reaches by V6.
set volts $::env(IR_VOLTS)
set corner_name [[lindex [sta::corners] 0] name]
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr { $net eq "VDD" ? $volts : 0.0 }] \
    -corner $corner_name
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner $corner_name -voltage_file $out/$net.voltage.csv
}

# ----------------------------------------------------------------------------
# Worst drop
# ----------------------------------------------------------------------------

set limit_pct $::env(IR_LIMIT_PCT)
set summary [open $out/summary.txt w]
set failed 0
foreach net {VDD VSS} {
  set worst -1.0
  set where -
  foreach node [read_node_drops $out/$net.voltage.csv $net $volts] {
    lassign $node name x y drop
    if { $drop > $worst } {
      set worst $drop
      set where "$name ($x, $y)"
    }
  }
  set pct [expr { 100.0 * $worst / $volts }]
  set verdict [expr { $pct <= $limit_pct ? "pass" : "FAIL" }]
  if { $verdict eq "FAIL" } {
    set failed 1
  }
  set line [format "%-4s %-4s %6.3f mV %6.3f%% (limit %.3f%%) at %s" $verdict $net \
    [expr { 1000.0 * $worst }] $pct $limit_pct $where]
  puts $summary $line
  utl::info FLW 981 $line
}
close $summary
if { $failed } {
  utl::error FLW 982 "PARTITION DROP FAIL at [format %.2f $scale] x: over [format %.3f $limit_pct]%"
}
utl::info FLW 983 "PARTITION DROP PASS at [format %.2f $scale] x"
