# ============================================================================
# mfe_revb1.toml : sign-off configuration, revision B1
# ============================================================================

include = ["signoff/mfe.limits.toml", "signoff/mfe_modes.toml", "signoff/mfe_common.toml"]
design  = "build/revb1/design.json"

[files]
synth = "build/revb1/syn/mfe.v"
def   = "build/eco_b1/final.def"
gds   = "build/eco_b1/final.gds"

# Revision B1 on the routed revision B database. The change logic stands
# on new cells legalized among the locked cells of revision B (b1_method in
# eco/settings_b1.tcl), because the spares of this base left setup 426 ps
# short (record 019). The [frozen] table and the goals below are the
# specification's targets of a fix in metal alone, so base_layers and
# cells_added are missed and listed in signoff/pending. Sign-off holds the
# layers named under layers unchanged. The goal on nets_rerouted holds the
# fix to the 119 nets that the stage changes (its count in
# build/eco_b1/nets_rerouted.txt): the new ones and those that gain or lose
# a pin. A moved neighbour adds to them. The reserved M7 tracks keep their
# obstructions, which the floorplan check holds.

[frozen]
start  = "build/eco/final.def"
keep   = ["base_layers", "pins", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["eco_b1_cell_1"]
reason = "eco_b1_cell_1 is the CTRL.HALT flip-flop, which joins the nearest leaf of the register clock tree, as the specification, section 12.4, plans"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 119
