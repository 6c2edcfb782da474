# ============================================================================
# clock_offset.tcl   One partition's clock tree made slower than the others
# ============================================================================

# Sourced by the clock levels check after the SDC. The buffers of u_port2's
# own tree take twice their delay, early and late, which moves every sink
# of that partition by its tree's insertion delay, about 200 ps at the slow
# corner, while the top and the other partitions stay where they are.
set offset_buffers [get_cells u_port2/clkbuf_*]
if { [llength $offset_buffers] == 0 } {
  error "clock_offset.tcl: u_port2 has no clock tree buffers"
}
set_timing_derate -early 2.0 -cell_delay -clock $offset_buffers
set_timing_derate -late 2.0 -cell_delay -clock $offset_buffers
