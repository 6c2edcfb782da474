# ============================================================================
# clock_port_early.tcl   One partition's clock tree made faster than the others
# ============================================================================

# Sourced by the clock levels check after the SDC. The buffers of u_port0's
# own tree take 0.7 of their delay, early and late, which puts its port
# registers well over 30 ps before the top registers they exchange data
# with on a tree of SLVT buffers. 0.85 did so on release 2.1's RVT tree
# alone.
set early_buffers [get_cells u_port0/clkbuf_*]
if { [llength $early_buffers] == 0 } {
  error "clock_port_early.tcl: u_port0 has no clock tree buffers"
}
set_timing_derate -early 0.7 -cell_delay -clock $early_buffers
set_timing_derate -late 0.7 -cell_delay -clock $early_buffers
