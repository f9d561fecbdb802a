# ---------------------------------------------------------------------------
# npdfe.toml   sign-off of the consumer revision
# ---------------------------------------------------------------------------

include = ["signoff/npdfe.limits.toml", "signoff/npdfe_sources.toml", "signoff/npdfe_design.toml", "signoff/npdfe_workload.toml"]
design  = "design.json"
patience = 4

[vars]
layout = "build/pnr"

[files]
synth = "build/synth/npdfe.v"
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
