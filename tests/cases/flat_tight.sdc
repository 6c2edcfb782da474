# ============================================================================
# flat_tight.sdc   Functional constraints with the core clock cut to 900 ps
# ============================================================================

# The flat timing check must fail setup on this case. It is the functional
# SDC as committed, read with the period of clk cut from 1120 to 900 ps, so
# that it follows later changes of that file. Sourced from the project root.
set tight_handle [open constraints/egs_top_func.sdc]
set tight_text [read $tight_handle]
close $tight_handle
if { ![regsub {(create_clock -name clk +-period) 1120 } $tight_text {\1 900 } tight_text] } {
  error "flat_tight.sdc: constraints/egs_top_func.sdc has no 1120 ps clk"
}
eval $tight_text
