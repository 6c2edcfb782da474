# ============================================================================
# egs_port_1000_modes.toml   Modes and port budgets of the partition, 1.0 GHz
# ============================================================================

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/egs_port_1000_func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/egs_port_1000_bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/egs_port_1000_shift.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# The partition's share of each boundary path through the top. The
# next-pointer response comes late from the top's next banks, every other
# input from a top register, and every output goes to top logic. At 1.0 ns
# the partition takes the 120 ps that the grade removes from each path.
[[timing.port]]
name       = "pool_nrsp_*"
modes      = ["func", "bist", "shift"]
input_ns   = [0.0, 0.640]

[[timing.port]]
name       = "scan_*"
modes      = ["func", "bist", "shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = "enq_*"
modes      = ["func", "bist", "shift"]
input_ns   = [0.0, 0.400]
output_ns  = [0.0, 0.530]

[[timing.port]]
name       = "deq_credit"
modes      = ["func", "bist", "shift"]
input_ns   = [0.0, 0.400]

[[timing.port]]
name       = "pool_*"
modes      = ["func", "bist", "shift"]
input_ns   = [0.0, 0.400]
output_ns  = [0.0, 0.590]

[[timing.port]]
name       = "cfg_*"
modes      = ["func", "bist", "shift"]
input_ns   = [0.0, 0.400]
output_ns  = [0.0, 0.530]

[[timing.port]]
name       = "bist_*"
modes      = ["func", "bist", "shift"]
input_ns   = [0.0, 0.400]
output_ns  = [0.0, 0.530]

[[timing.port]]
name       = "rst_n"
modes      = ["func", "bist", "shift"]
input_ns   = [0.0, 0.400]

# Drive and load of every port, the clock included
[[timing.port]]
name       = "*"
modes      = ["func", "bist", "shift"]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10
