# ---------------------------------------------------------------------------
# npdfe_long_auto_eco.toml   derivative's automotive layout against its consumer one
# ---------------------------------------------------------------------------

include = ["signoff/npdfe_long.limits.toml", "signoff/npdfe_long_sources.toml", "signoff/npdfe_design.toml", "signoff/npdfe_workload.toml",
           "signoff/npdfe_auto_targets.toml"]
design  = "design_long.json"
patience = 4

# Run with --only frozen, beside the automotive sign-off.
[vars]
layout   = "build/npdfe_long/eco"
consumer = "build/npdfe_long/pnr"

[files]
synth = "build/npdfe_long/synth/npdfe_long.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/npdfe_auto.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/npdfe_auto.sdc"]

# ---------------------------------------------------------------------------
# Frozen since the consumer revision
# ---------------------------------------------------------------------------

# Cells may be added or resized and moved to legal sites, so placement and
# the netlist are free. Ports, the outline, the clock tree and the logic
# function stay as routed for the consumer part.
[frozen]
start  = "$consumer/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "the automotive revision is an ECO of hold and slew cells on the consumer routed database"
