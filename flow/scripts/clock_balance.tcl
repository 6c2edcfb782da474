# ============================================================================
# clock_balance.tcl   Clock arrival at top flops, SRAMs and partitions
# ============================================================================

# The stage's own SDC names the slow library in its drivers, which a fast
# session lacks, so the functional SDC is read in its place.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(BALANCE_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set corner $::env(CORNERS)
set block [ord::get_db_block]

proc spread { values } {
  set total 0.0
  foreach value $values {
    set total [expr { $total + $value }]
  }
  list [tcl::mathfunc::min {*}$values] [expr { $total / [llength $values] }] \
    [tcl::mathfunc::max {*}$values]
}

# Insertion delay inside the partition, from its view's clock tree path
# table at the slew that reaches its clock pin
proc tree_path { text kind slew } {
  set values_pattern "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\\s*.\\s*values\\(\"(\[^\"\]+)\"\\)"
  if { ![regexp $values_pattern $text -> template values] } {
    error "no $kind clock tree path in the partition view"
  }
  set index_pattern "lu_table_template\\($template\\).*?index_1\\(\"(\[^\"\]+)\"\\)"
  if { ![regexp $index_pattern $text -> index] } {
    error "no index for $template in the partition view"
  }
  set slews [split $index ,]
  set delays [split $values ,]
  for { set point 1 } { $point < [llength $slews] - 1 } { incr point } {
    if { $slew <= [lindex $slews $point] } {
      break
    }
  }
  set low [lindex $slews [expr { $point - 1 }]]
  set high [lindex $slews $point]
  set share [expr { ($slew - $low) / ($high - $low) }]
  expr { [lindex $delays [expr { $point - 1 }]] * (1 - $share) + [lindex $delays $point] * $share }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

set flops {}
set srams {}
foreach pin [get_pins -of_objects [all_registers -clock [get_clocks clk] -edge_triggered] -filter "is_register_clock"] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set master [$inst getMaster]
  set arrival [get_property $pin arrival_max_rise]
  if { [string match fakeram* [$master getName]] } {
    lappend srams $arrival
  } elseif { ![$master isBlock] } {
    lappend flops $arrival
  }
}

set handle [open $::env(PORT_VIEWS)/egs_port_$corner.lib]
set view [read $handle]
close $handle

set report [open $::env(REPORTS_DIR)/${stage}_clock_balance_$corner.txt w]
puts $report "Clock clk at the $corner corner, ps"
puts $report [format "%-28s %8s %8s %8s" sinks earliest mean latest]
puts $report [format "%-28s %8.1f %8.1f %8.1f" "top flops ([llength $flops])" {*}[spread $flops]]
puts $report [format "%-28s %8.1f %8.1f %8.1f" "SRAMs ([llength $srams])" {*}[spread $srams]]
set top_mean [lindex [spread $flops] 1]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || [string match fakeram* [$master getName]] } {
    continue
  }
  set pin [get_pins [$inst getName]/clk]
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  set earliest [expr { $arrival + [tree_path $view min $slew] }]
  set latest [expr { $arrival + [tree_path $view max $slew] }]
  puts $report [format "%-28s %8.1f %8.1f %8.1f" "[$inst getName] pin" $arrival $arrival $arrival]
  puts $report [format "%-28s %8.1f %8.1f %8.1f   %+.1f against the top's mean" "[$inst getName] flops" \
    $earliest [expr { ($earliest + $latest) / 2 }] $latest [expr { ($earliest + $latest) / 2 - $top_mean }]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/${stage}_clock_balance_$corner.txt]
