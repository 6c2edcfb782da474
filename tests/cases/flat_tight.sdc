# ============================================================================
# flat_tight.sdc   Functional constraints with the core clock cut to 900 ps
# ============================================================================

# The flat timing check must fail setup on this case. It is the grade's
# functional SDC as committed (FLAT_TIGHT_FROM), read with the period of clk
# cut to 900 ps, so that it follows later changes of that file. Sourced
# from the project root.
set tight_from $::env(FLAT_TIGHT_FROM)
set tight_handle [open $tight_from]
set tight_text [read $tight_handle]
close $tight_handle
if { ![regsub {(create_clock -name clk +-period) [0-9]+ } $tight_text {\1 900 } tight_text] } {
  error "flat_tight.sdc: $tight_from has no clk period"
}
eval $tight_text
