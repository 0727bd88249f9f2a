# ============================================================================
# mfe_revb.toml : sign-off configuration, revision B
# ============================================================================

include = ["signoff/mfe.limits.toml", "signoff/mfe_modes.toml", "signoff/mfe_common.toml"]
design  = "build/revb/design.json"

[files]
synth = "build/revb/syn/mfe.v"
def   = "build/eco/final.def"
gds   = "build/eco/final.gds"

# ECO on the frozen revision A database

[frozen]
start  = "build/pnr/final.def"
keep   = ["clock_tree", "pins", "outline"]
except = ["u_regs.cfg_stp_rule*", "u_sequencer.stp_all_q*", "u_sequencer.stp_optin_q*"]
reason = "the three flip-flops of the revision B rule join existing clock leaves, as the specification, section 10.5, plans"

[[goal]]
figure = "cells_moved"
max    = 150
