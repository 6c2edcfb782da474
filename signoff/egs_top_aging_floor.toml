# ============================================================================
# egs_top_aging_floor.toml   Sign-off of the top after aging_floor
# ============================================================================

include = ["signoff/egs_top.limits.toml", "signoff/egs_top_sources.toml", "signoff/egs_top_common.toml"]
design  = "build/eco/aging_floor/design.json"

[vars]
copy   = "build/eco/aging_floor"
start  = "build/egs_top/results/asap7/egs_top/base"
layout = "build/egs_top/results/asap7/egs_top/aging_floor"
port   = "build/egs_port/results/asap7/egs_port/aging_floor"

# The top's database is the release's. Its GDS holds the ECO partition.
[files]
synth = "$copy/synth/egs_top/egs_top.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ============================================================================
# Frozen layout
# ============================================================================

# Nothing of the top's own changes. Its final DEF is the release's file,
# which frozen refuses as a start, so the start is the release's routed
# netlist and the layout items rest on the ECO stage's byte comparison of
# the two DEF files.
[frozen]
start  = "$start/6_final.v"
keep   = ["ports", "netlist", "clock_tree", "logic"]

# ============================================================================
# Goals
# ============================================================================

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "bench_aging_interval_1_enq_rate_permille"
min    = 666

[[goal]]
figure = "bench_aging_interval_3_enq_rate_permille"
min    = 666

# ============================================================================
# Partition
# ============================================================================

# The ECO partition's views in all four places, signed off by its own run
[[macro]]
name = "egs_port"
lef  = "$port/egs_port.lef"
gds  = "$port/6_final.gds"
lib  = { slow = "$port/egs_port_slow.lib", typical = "$port/egs_port_typical.lib", fast = "$port/egs_port_fast.lib" }
report = "build/signoff/egs_port_aging_floor/report.json"

# ============================================================================
# Faults
# ============================================================================

# A written 4 is stored as 4, against the floor of the AGING interval
[[fault]]
name  = "aging_four_kept"
patch = "tests/cases/fault_eco_aging_four.patch"
fails = "bench:run/test=registers"
