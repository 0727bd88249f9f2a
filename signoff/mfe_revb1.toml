# ============================================================================
# mfe_revb1.toml : sign-off configuration, revision B1
# ============================================================================

include = ["signoff/mfe.limits.toml", "signoff/mfe_modes.toml", "signoff/mfe_common.toml"]
design  = "build/revb1/design.json"

[files]
synth = "build/revb1/syn/mfe.v"
def   = "build/eco_b1/final.def"
gds   = "build/eco_b1/final.gds"

# Metal-only fix on the routed revision B database. Sign-off holds the
# layers named under layers unchanged: every layer that the fix leaves alone.
# New wires and branches run on M2 to M4, with M1 and V1 for pin access. The
# stubs of loads that leave a net are removed with the pins, and some of
# those ran up to M5, so V4 and M5 change by removal alone. The goal on
# nets_rerouted holds the fix to the 157 nets that it changes on this base
# (the stage's count in build/eco_b1/nets_rerouted.txt), the new ones and
# those that gain or lose a pin; a moved neighbour adds to them. The reserved
# M7 tracks keep their obstructions, which the floorplan check holds.

[frozen]
start  = "build/eco/final.def"
keep   = ["base_layers", "pins", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_registers_*"]
reason = "the CTRL.HALT flip-flop is a spare flip-flop of the registers island that joins the nearest leaf of the register clock tree, as the specification, section 12.4, plans"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 157
