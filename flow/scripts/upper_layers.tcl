# ============================================================================
# upper_layers.tcl   Resistance of the bump strap layers
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the drop
# analysis. These are the extraction rules' figures, in the units of
# setRC.tcl.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
