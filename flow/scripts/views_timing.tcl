# ============================================================================
# views_timing.tcl   Timing model of a routed level at one corner
# ============================================================================

set layout $::env(VIEWS_LAYOUT)
set corner $::env(VIEWS_CORNER)

# Libraries of this corner alone
foreach library $::env(VIEWS_LIBERTY) {
  read_liberty $library
}
read_db $layout/6_final.odb

# Constraints without the input drivers
#
# A driving cell would be counted into every arc of the model, and the
# drivers name the slow library, which the other corners do not load.
set source [open $layout/6_final.sdc]
set sdc $::env(VIEWS_WORK)/6_final_$corner.sdc
set views [open $sdc w]
foreach line [split [read $source] "\n"] {
  if { ![string match set_driving_cell* $line] } {
    puts $views $line
  }
}
close $source
close $views
read_sdc $sdc

read_spef $::env(VIEWS_SPEF)

# Test pins left free
#
# The chip's own modes set scan_en and test_mode, so the model must hold
# the arcs of every mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# Clock behind the tree
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEWS_OUT)
