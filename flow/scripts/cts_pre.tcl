# ============================================================================
# cts_pre.tcl   Clock wire estimate before the tree
# ============================================================================

# The platform prices clock wires at 51 ohm/um. The tree is routed on M5
# and above (19 ohm/um), and too high a figure leads the builder into long
# chains of buffers.
set_wire_rc -clock -layer M5
