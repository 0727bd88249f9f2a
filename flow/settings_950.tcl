# ============================================================================
# settings_950.tcl : layout settings of the 950 MHz grade
# ============================================================================

# Hold at the memories
# Memory inputs are repaired to the memories' own hold need of 63 ps at FF,
# and the delay cells go ahead of the gate where a late path joins a short
# one, off the slot bit's path.
set memory_hold_uncertainty 8
set memory_hold_ahead       1

# Threshold voltage
# Repair may swap a synthesized weak cell to its SLVT twin or a larger size.
# The LVT weak cells and the delay cells stay barred outside hold repair.
set dont_use_cells          {*x1p*_ASAP7* *xp*_ASAP7_75t_L HB*_ASAP7*}

# Crosstalk
# Every level of the clock trees above the register leaves keeps double
# spacing, and the last violations with the coupling counted are repaired on
# the detailed routes.
set clock_ndr               full
set routed_repair_rounds    6
