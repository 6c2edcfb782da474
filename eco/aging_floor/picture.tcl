# ============================================================================
# picture.tcl   Routed partition with the ECO cells marked
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# New cells in red, their nets in yellow
set count 0
set x_min 1e9
set y_min 1e9
set x_max -1e9
set y_max -1e9
foreach inst [$block getInsts] {
  if { [string match aging_floor_* [$inst getName]] } {
    gui::highlight_inst [$inst getName] 4
    set box [$inst getBBox]
    set x_min [expr { min($x_min, [$box xMin] / double($dbu)) }]
    set y_min [expr { min($y_min, [$box yMin] / double($dbu)) }]
    set x_max [expr { max($x_max, [$box xMax] / double($dbu)) }]
    set y_max [expr { max($y_max, [$box yMax] / double($dbu)) }]
    incr count
  }
}
if { $count == 0 } {
  utl::error FLW 994 "no aging_floor cell in 6_final.def"
}
foreach net [$block getNets] {
  if { [string match aging_floor_* [$net getName]] } {
    gui::highlight_net [$net getName] 1
  }
}
utl::info FLW 995 [format "%d ECO cells within (%.1f, %.1f) to (%.1f, %.1f) um" \
  $count $x_min $y_min $x_max $y_max]
gui::add_label [expr { ($x_min + $x_max) / 2 }] [expr { $y_max + 4 }] "aging_floor" center #ffffff 12

# As the routed picture: cells, macros and the highlights only
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
foreach control {Nets/Signal Nets/Clock Instances/Physical/* Misc/Instances/*} {
  lappend options -display_option [list $control false]
}
set die [$block getDieArea]
save_image {*}$options -area [list 0 0 [expr { [$die dx] / double($dbu) }] [expr { [$die dy] / double($dbu) }]] \
  -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)

# A detail of 30 um around the new cells, with the signal wiring shown
set centre_x [expr { ($x_min + $x_max) / 2 }]
set centre_y [expr { ($y_min + $y_max) / 2 }]
set area [list [expr { $centre_x - 15 }] [expr { $centre_y - 15 }] \
               [expr { $centre_x + 15 }] [expr { $centre_y + 15 }]]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_DETAIL)
