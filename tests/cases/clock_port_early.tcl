# ============================================================================
# clock_port_early.tcl   One partition's clock tree made faster than the others
# ============================================================================

# Sourced by the clock levels check after the SDC. The buffers of u_port0's
# own tree take 0.85 of their delay, early and late. On the layout of
# release 2.1 at the slow corner this moved its flops 28 ps earlier, with
# every flop still within 56 ps of the mean of all flops, and its port
# registers to 46 ps before the top registers they exchange data with.
set early_buffers [get_cells u_port0/clkbuf_*]
if { [llength $early_buffers] == 0 } {
  error "clock_port_early.tcl: u_port0 has no clock tree buffers"
}
set_timing_derate -early 0.85 -cell_delay -clock $early_buffers
set_timing_derate -late 0.85 -cell_delay -clock $early_buffers
