# ============================================================================
# egs_top.toml   Sign-off configuration of the shared top
# ============================================================================

include = ["signoff/egs_top.limits.toml", "signoff/egs_top_modes.toml", "signoff/egs_top_sources.toml",
           "signoff/egs_top_common.toml"]
design  = "designs/egs_top.json"

[vars]
synth  = "build/synth/egs_top"
layout = "build/egs_top/results/asap7/egs_top/base"
port   = "build/egs_port/results/asap7/egs_port/base"

[files]
synth = "$synth/egs_top.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ============================================================================
# Partition
# ============================================================================

# The partition's model is its RTL, which stays in the design
[[macro]]
name = "egs_port"
lef  = "$port/egs_port.lef"
gds  = "$port/6_final.gds"
lib  = { slow = "$port/egs_port_slow.lib", typical = "$port/egs_port_typical.lib", fast = "$port/egs_port_fast.lib" }
report = "build/signoff/egs_port/report.json"
