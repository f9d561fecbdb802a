# ---------------------------------------------------------------------------
# npdfe_long.toml   sign-off of the derivative's consumer revision
# ---------------------------------------------------------------------------

include = ["signoff/npdfe_long.limits.toml", "signoff/npdfe_long_sources.toml", "signoff/npdfe_design.toml", "signoff/npdfe_workload.toml"]
design  = "design_long.json"
patience = 4

[vars]
layout = "build/npdfe_long/pnr"

[files]
synth = "build/npdfe_long/synth/npdfe_long.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/npdfe.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/npdfe.sdc"]
