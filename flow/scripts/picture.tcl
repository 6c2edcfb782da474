# ============================================================================
# picture.tcl   Layout picture of a placed level
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(VIEW_STAGE).def

# Rails, straps, pins and signal wires hide the floorplan at this scale,
# so only the bump straps on M8 and M9 are drawn over the cells and macros.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
foreach control {Nets/Signal Nets/Clock Instances/Physical/* Misc/Instances/*} {
  lappend options -display_option [list $control false]
}

save_image {*}$options -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
