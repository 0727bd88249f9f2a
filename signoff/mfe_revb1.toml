# ============================================================================
# mfe_revb1.toml : sign-off configuration, revision B1
# ============================================================================

include = ["signoff/mfe.limits.toml", "signoff/mfe_common.toml"]
design  = "build/revb1/design.json"

[files]
synth = "build/revb1/syn/mfe.v"
def   = "build/eco_b1/final.def"
gds   = "build/eco_b1/final.gds"

# Metal-only fix on the routed revision B database. Sign-off holds the
# layers named under layers unchanged. The new wires run on M1 to M4, but
# existing nets that the fix joins lose wiring that they had on M5 to M7, and
# the router clears the splice with the full range, so the fix leaves V7, M8,
# V8 and M9 alone. The reserved M7 tracks keep their obstructions, which the
# floorplan check holds.

[frozen]
start  = "build/eco/final.def"
keep   = ["base_layers", "pins", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_registers_*"]
reason = "the CTRL.HALT flip-flop is a spare flip-flop of the registers island that joins the nearest leaf of the register clock tree, as the specification, section 12.4, plans"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
