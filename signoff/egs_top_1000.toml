# ============================================================================
# egs_top_1000.toml   Sign-off of the shared top at 1.0 GHz
# ============================================================================

include = ["signoff/egs_top_1000.limits.toml", "signoff/egs_top_1000_modes.toml", "signoff/egs_top_sources.toml",
           "signoff/egs_top_common.toml"]
design  = "designs/egs_top_1000.json"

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

# The partition's model is its RTL, which stays in the design. Its views
# are the same as at 892.9 MHz, and its run is that of its own 1.0 GHz grade.
[[macro]]
name = "egs_port"
lef  = "$port/egs_port.lef"
gds  = "$port/6_final.gds"
lib  = { slow = "$port/egs_port_slow.lib", typical = "$port/egs_port_typical.lib", fast = "$port/egs_port_fast.lib" }
report = "build/signoff/egs_port_1000/report.json"
