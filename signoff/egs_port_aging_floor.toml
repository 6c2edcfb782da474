# ============================================================================
# egs_port_aging_floor.toml   Sign-off of the partition after aging_floor
# ============================================================================

include = ["signoff/egs_port.limits.toml", "signoff/egs_port_common.toml"]
design  = "build/eco/aging_floor/egs_port.json"

[vars]
copy   = "build/eco/aging_floor"
start  = "build/egs_port/results/asap7/egs_port/base"
layout = "build/egs_port/results/asap7/egs_port/aging_floor"

# The reference is the patched RTL synthesized with the release's settings
[files]
synth = "$copy/synth/egs_port/egs_port.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ============================================================================
# Frozen layout
# ============================================================================

# The ECO adds cells in fill sites and reroutes only the nets that it
# touches. Placement compares every start cell but fill, so the fill and
# decap cells taken out under the new cells are not counted.
[frozen]
start  = "$start/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ============================================================================
# Goals
# ============================================================================

# The floor needs 11 cells (record of run 020)
[[goal]]
figure = "cells_added"
max    = 40

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "bench_aging_interval_1_enq_rate_permille"
min    = 666

[[goal]]
figure = "bench_aging_interval_3_enq_rate_permille"
min    = 666

# ============================================================================
# Partition bench
# ============================================================================

# The partition alone on the top's pool, as in the release's sign-off
[[extra_bench]]
top       = "egs_port_tb"
files     = ["$copy/rtl/egs_sram_256x32.sv",
             "$copy/rtl/egs_pool_round_robin.sv",
             "$copy/rtl/egs_pool_write_queue.sv",
             "$copy/rtl/egs_pool_read_queue.sv",
             "$copy/rtl/egs_pool_free_list.sv",
             "$copy/rtl/egs_pool_free_queue.sv",
             "$copy/rtl/egs_pool_allocator.sv",
             "$copy/rtl/egs_pool_desc_arbiter.sv",
             "$copy/rtl/egs_pool_next_arbiter.sv",
             "$copy/rtl/egs_west_slice.sv",
             "$copy/rtl/egs_east_queue.sv",
             "$copy/rtl/egs_pool.sv",
             "$copy/tb/egs_model.sv",
             "$copy/tb/egs_stimulus_pkg.sv",
             "$copy/tb/egs_port_tb.sv"]
inc       = []
plusargs  = ["+test=rotation", "+test=rotation +seed=2"]
defines   = []
timescale = "1ns/1ps"

# ============================================================================
# Faults
# ============================================================================

# A written 4 is stored as 4, against the floor of the AGING interval
[[fault]]
name  = "aging_four_kept"
patch = "tests/cases/fault_eco_aging_four.patch"
fails = "bench:run/test=registers"
