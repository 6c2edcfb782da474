# ============================================================================
# egs_top_1000_modes.toml   Modes of the top, 1.0 GHz
# ============================================================================

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/egs_top_1000_func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/egs_top_1000_bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/egs_top_1000_shift.sdc"]
