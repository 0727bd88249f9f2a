# ============================================================================
# mfe_modes.toml : modes of the 850 MHz layouts
# ============================================================================

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/mfe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mfe_shift.sdc"]
