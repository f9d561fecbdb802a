# ---------------------------------------------------------------------------
# npdfe_auto.toml   sign-off of the automotive revision
# ---------------------------------------------------------------------------

include = ["signoff/npdfe.limits.toml", "signoff/npdfe_sources.toml", "signoff/npdfe_design.toml"]
design  = "design.json"
patience = 4

[vars]
layout = "build/eco"

[files]
synth = "build/synth/npdfe.v"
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
# Automotive clock targets
# ---------------------------------------------------------------------------

# 60 ps of hold uncertainty on both clocks in both modes. The 0.75 ns
# transition limit is set in the constraints, whose limit sign-off holds.
[[timing.clock]]
name           = "clk"
uncertainty_ns = [0.06, 0.23]

[[timing.clock]]
name           = "hclk"
uncertainty_ns = [0.06, 0.23]

# ---------------------------------------------------------------------------
# Frozen since the consumer revision
# ---------------------------------------------------------------------------

# Cells may be added or resized and moved to legal sites, so placement and
# the netlist are free. Ports, the outline, the clock tree and the logic
# function stay as routed for the consumer part.
[frozen]
start  = "build/pnr/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "the automotive revision is an ECO of hold and slew cells on the consumer routed database"
