# ============================================================================
# mfe.toml : sign-off configuration, revision A
# ============================================================================

include = ["signoff/mfe.limits.toml", "signoff/mfe_modes.toml", "signoff/mfe_common.toml"]
design  = "design.json"

[files]
synth = "build/syn/mfe.v"
def   = "build/pnr/final.def"
gds   = "build/pnr/final.gds"
