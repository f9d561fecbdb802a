# ---------------------------------------------------------------------------
# npdfe_fast.toml   sign-off of the speed grade's consumer revision
# ---------------------------------------------------------------------------

include = ["signoff/npdfe_fast.limits.toml", "signoff/npdfe_fast_sources.toml", "signoff/npdfe_design.toml", "signoff/npdfe_fast_workload.toml"]
design  = "design_fast.json"
patience = 4

[vars]
layout = "build/npdfe_fast/pnr"

[files]
synth = "build/npdfe_fast/synth/npdfe.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/npdfe_fast.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/npdfe_fast.sdc"]
