# ============================================================================
# egs_top.toml   Sign-off configuration of the shared top
# ============================================================================

include = ["signoff/egs_top.limits.toml", "signoff/egs_top_sources.toml", "signoff/egs_top_common.toml"]
design  = "design.json"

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

# ============================================================================
# Faults
# ============================================================================

# Bits 31:11 of a next word are written 0 and never read by traffic, so
# only the memory BIST of the bench can find bit 31 stuck at 1
[[fault]]
name  = "next_bank_stuck_bit"
patch = "tests/cases/fault_top_stuck_bit.patch"
fails = "bench:run/test=bist"

# An append to an empty level leaves the head where it was, against the
# append-at-rotation rule. A break of the free-list rule is not planted,
# because with the pop's wait for queued link writes removed no bench run
# started a pop while one was queued.
[[fault]]
name  = "empty_append_off_rotation"
patch = "tests/cases/fault_top_append_empty.patch"
fails = "bench:run/test=order"

# Next bank 6 keeps port 3 first among link writes after its own grant, as
# mutant 17 of the first draw does. No pin shows the bank of a link write,
# so only the round robin's turn assertions see it.
[[fault]]
name  = "next_bank_turn"
patch = "tests/cases/fault_top_turn.patch"
fails = "bench:run/test=backlog"
