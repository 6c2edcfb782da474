# ============================================================================
# egs_top_modes.toml   Modes of the top, 892.9 MHz
# ============================================================================

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/egs_top_func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/egs_top_bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/egs_top_shift.sdc"]
