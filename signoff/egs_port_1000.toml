# ============================================================================
# egs_port_1000.toml   Sign-off of the port partition at 1.0 GHz
# ============================================================================

include = ["signoff/egs_port_1000.limits.toml", "signoff/egs_port_1000_modes.toml", "signoff/egs_port_common.toml"]
design  = "designs/egs_port_1000.json"

[vars]
synth  = "build/synth/egs_port"
layout = "build/egs_port/results/asap7/egs_port/base"

[files]
synth = "$synth/egs_port.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"
