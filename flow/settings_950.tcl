# ============================================================================
# settings_950.tcl : layout settings of the 950 MHz grade
# ============================================================================

# Reset bypass
# Synthesis builds the scan bypass of the reset synchronizer, and a copy of
# it for the configuration registers, with a redundant pair through which
# rst_n reaches every reset load and clock gate in functional mode. The pair
# is dropped at the floorplan.
set bypass_port             rst_n

# Hold at the memories
# Memory inputs are repaired to the memories' own hold need of 63 ps at FF,
# and the delay cells go ahead of the gate where a late path joins a short
# one, off the slot bit's path. The banks hang one level higher on the
# register tree: on a branch at the register mean they arrived about 30 ps
# after their address registers at FF, which cost two delay cells on most
# bank inputs, while the bank pins kept 27 ps or more of coupled setup.
set memory_hold_uncertainty 8
set memory_hold_ahead       1
set memory_clock_raised_cells {g_bank*}

# Threshold voltage
# Repair may swap a synthesized weak cell to its SLVT twin or a larger size.
# The LVT weak cells and the delay cells stay barred outside hold repair.
set dont_use_cells          {*x1p*_ASAP7* *xp*_ASAP7_75t_L HB*_ASAP7*}

# Hold margins
# The repair on the detailed routes counts the coupling, and its quick
# extraction differs from the full one by at most 1.9 ps of coupled hold at
# FF (record 017), so it keeps 2 ps in hand and the earlier stages none. Hold
# is not repaired on global routes, whose cells the detailed routes mostly
# made redundant. The fill and level-update outputs keep 15 ps, since their
# buses run in parallel to the east pins and the coupling hastens their early
# edges most.
set hold_margin             0
set global_route_hold_repair 0
set routed_hold_margin      2
set routed_port_hold_margin 15
set routed_port_hold_ports  {fill_valid* fill_data* md_valid md_data*}

# Crosstalk
# Every level of the clock trees above the register leaves keeps double
# spacing, and the last violations with the coupling counted are repaired on
# the detailed routes.
set clock_ndr               full
set routed_repair_rounds    6

# Recovery
# The recovery stage on the routed database and its check keep every path
# at recovery_margin of coupled setup at SS and of coupled hold at FF and
# SS, in the functional and the scan shift mode. A change that leaves an
# endpoint already under the margin worse than at the start of the stage by
# no more than recovery_noise counts as noise: the coupled timing of an unchanged netlist, read again
# after a set of swaps and their undo, moved the worst endpoint by up to
# 1.6 ps, because the coupling follows the neighbours' switching windows.
# The stage ends as the recovery check judges:
# each SLVT cell that passes at its own pins is tried alone against a full
# reading of the design as it stands, in at most recovery_settle_passes
# passes of at most recovery_settle_limit cells. The check tries at most
# that many candidates, and fails with more. No change may take an endpoint
# below zero.
set shift_sdc_files         [setting_from_env SHIFT_SDC_FILES constraints/mfe_shift.sdc]
set recovery_margin         10
set recovery_noise          2
set recovery_hold_passes    2
set recovery_batch_tries    6
set recovery_batch_guard    25
set recovery_settle_limit   2000
set recovery_settle_passes  3

# Early-edge victims
# Spacing the data nets of paths that miss hold at FF only with the
# coupling counted (flow/victim_procs.tcl, hold_victim_rule) is left off:
# in its one build it spaced 2,679 nets of 926 endpoints at twice the
# layer's spacing, overflowed the global routes by 5,098 tracks, and took
# the coupled setup slack to -190 ps before the repair.
set hold_victim_rule        ""
set hold_victim_spacing     *2
set hold_victim_margin      0

# Late-edge victims
# The recovery stage spaces the data nets of paths that miss the recovery
# margin of setup at SS only with the coupling counted, at twice the
# layer's spacing (flow/recover.tcl).
set setup_victim_spacing    *2

# Placement seed
# The delivered grade takes the placer's default seed; PLACEMENT_SEED draws
# the placement anew for the robustness builds, settings otherwise unchanged.
set placement_seed          [setting_from_env PLACEMENT_SEED ""]
