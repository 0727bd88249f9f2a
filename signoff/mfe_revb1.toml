# ============================================================================
# mfe_revb1.toml : sign-off configuration, revision B1
# ============================================================================

include = ["signoff/mfe.limits.toml", "signoff/mfe_common.toml"]
design  = "build/revb1/design.json"

[files]
synth = "build/revb1/syn/mfe.v"
def   = "build/eco_b1/final.def"
gds   = "build/eco_b1/final.gds"

# Metal-only fix on the routed revision B database

[frozen]
start  = "build/eco/final.def"
keep   = ["base_layers", "pins", "outline", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4"]
except = ["spare_registers_*"]
reason = "the CTRL.HALT flip-flop is a spare flip-flop of the registers island that joins the nearest leaf of the register clock tree, as the specification, section 12.4, plans"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
