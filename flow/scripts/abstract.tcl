# ============================================================================
# abstract.tcl   Partition LEF and timing view of one corner
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# The views are written without the input drivers, because the timing model
# would count the clock port's driver into every arc, and the drivers name
# the slow library, which a fast session does not hold.
set stage $::env(ABSTRACT_SOURCE)
set source [open $::env(RESULTS_DIR)/$stage.sdc]
set views [open $::env(RESULTS_DIR)/${stage}_views.sdc w]
foreach line [split [read $source] "\n"] {
  if { ![string match set_driving_cell* $line] } {
    puts $views $line
  }
}
close $source
close $views

load_design $stage.odb ${stage}_views.sdc

# The stage holds scan_en at 0, which would leave its arcs out of the view.
# The top's modes set scan_en by case analysis themselves.
unset_case_analysis [get_ports scan_en]

# Parasitics of the stage
set spef $::env(RESULTS_DIR)/$stage.spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Behind the tree the clock is propagated, so the model carries the
# partition's own insertion delay for the top's tree to balance.
if { [string index $stage 0] >= 4 } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib

# The abstract writer gives no SYMMETRY, which would bar the mirrored copies
# in the top. Every row cell mirrors in x and y, so the block does too.
if { $corner eq "slow" } {
  set lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef
  set handle [open $lef]
  set text [read $handle]
  close $handle
  regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;" text
  set handle [open $lef w]
  puts -nonewline $handle $text
  close $handle
}
