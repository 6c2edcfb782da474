# ============================================================================
# egs_port_common.toml   Macros, scan, bench and faults of the partition
# ============================================================================

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# The pool's next banks, which the top's bench holds around the partition
[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Flops become scan flops after the floorplan and are stitched after global placement. The RTL ties scan_out low."

# ============================================================================
# Power
# ============================================================================

[power]
workload = "test=workload"

# ============================================================================
# Partition bench
# ============================================================================

# The partition alone on the top's pool, which shows its pool pins. It checks
# the bucket in every next-pointer tag, which no pin of the top carries.
[[extra_bench]]
top       = "egs_port_tb"
files     = ["rtl/egs_sram_256x32.sv",
             "rtl/egs_pool_round_robin.sv",
             "rtl/egs_pool_write_queue.sv",
             "rtl/egs_pool_read_queue.sv",
             "rtl/egs_pool_free_list.sv",
             "rtl/egs_pool_free_queue.sv",
             "rtl/egs_pool_allocator.sv",
             "rtl/egs_pool_desc_arbiter.sv",
             "rtl/egs_pool_next_arbiter.sv",
             "rtl/egs_west_slice.sv",
             "rtl/egs_east_queue.sv",
             "rtl/egs_pool.sv",
             "tb/egs_model.sv",
             "tb/egs_stimulus_pkg.sv",
             "tb/egs_port_tb.sv"]
inc       = []
plusargs  = ["+test=rotation", "+test=rotation +seed=2"]
defines   = []
timescale = "1ns/1ps"

# ============================================================================
# Faults
# ============================================================================

# Bit 63 of one counter word is never set by traffic, so only the memory
# BIST of the bench can find it stuck
[[fault]]
name  = "counter_bank_stuck_bit"
patch = "tests/cases/fault_port_stuck_bit.patch"
fails = "bench:run/test=bist"

# An append in the cycle that drains the head bucket is left out of the
# head's rotation, against the append-at-rotation rule
[[fault]]
name  = "drain_append_off_rotation"
patch = "tests/cases/fault_port_append_rotation.patch"
fails = "bench:run/test=order"

# In the cycle after a drain moves the head, an append takes its bucket
# from the old head (design review S1)
[[fault]]
name  = "append_from_old_head"
patch = "tests/cases/s1_append_rotation.patch"
fails = "bench:run/test=order"

# A written 4 is stored as 4, against the floor of the AGING interval
[[fault]]
name  = "aging_four_kept"
patch = "tests/cases/fault_port_aging_four.patch"
fails = "bench:run/test=registers"
