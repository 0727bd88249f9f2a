# ============================================================================
# mfe_950.toml : sign-off configuration, 950 MHz grade of revision B1
# ============================================================================

include = ["signoff/mfe_950.limits.toml", "signoff/mfe_common.toml"]
design  = "build/revb1/design.json"

[files]
synth = "build/mfe_950/syn/mfe.v"
def   = "build/mfe_950/recovered/final.def"
gds   = "build/mfe_950/recovered/final.gds"

# Modes
# The constraints take the core period from CORE_PERIOD, which must equal
# the grade's limit of 1.052 ns.

[[mode]]
name = "func"
sdc  = ["constraints/mfe_func.sdc"]
vars = { CORE_PERIOD = "1052" }

[[mode]]
name = "shift"
sdc  = ["constraints/mfe_shift.sdc"]

# Power
# The workload runs the core clock at the grade's period.

[power]
workload = "test=workload +period_ns=1.052"

# Drop-in for the 850 MHz layout
# The grade takes the place of revision A's layout in the chip, so its pins
# and outline must equal those of revision A's routed database. Macro
# places, the power grid and the reserved M7 tracks are compared by the
# drop-in check (make mfe-950-dropin).

[frozen]
start  = "build/pnr/final.def"
keep   = ["pins", "outline"]
reason = "the 950 MHz grade replaces the 850 MHz layout in place, as the specification, section 13, plans"
