# ============================================================================
# egs_port.toml   Sign-off configuration of the port partition
# ============================================================================

include = ["signoff/egs_port.limits.toml", "signoff/egs_port_modes.toml", "signoff/egs_port_common.toml"]
design  = "designs/egs_port.json"

[vars]
synth  = "build/synth/egs_port"
layout = "build/egs_port/results/asap7/egs_port/base"

[files]
synth = "$synth/egs_port.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"
