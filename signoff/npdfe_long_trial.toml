# ---------------------------------------------------------------------------
# npdfe_long_trial.toml   the derivative's trial change on spare cells
# ---------------------------------------------------------------------------

include = ["signoff/npdfe_long.limits.toml", "signoff/npdfe_long_sources.toml", "signoff/npdfe_design.toml", "signoff/npdfe_workload.toml"]
design  = "build/npdfe_long/spare_eco/design.json"
patience = 4

# The routed database that the change starts from is the consumer's, or
# another given with -D start=FOLDER.
[vars]
layout = "build/npdfe_long/spare_eco"
start  = "build/npdfe_long/pnr"

[files]
synth = "build/npdfe_long/spare_eco/synth/npdfe_long.v"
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

# ---------------------------------------------------------------------------
# Frozen since the routed start
# ---------------------------------------------------------------------------

# The change rewires spare cells and moves the functional input of one
# register to the new logic. Every other cell keeps its connections, every
# cell, fill included, stays where it was, and only metal and vias differ.
[frozen]
start  = "$start/6_final.def"
keep   = ["base_layers", "placement", "clock_tree", "netlist", "ports", "pins", "pin_order", "outline"]
except = ["spare*", "u_writer.smp_field*"]
reason = "a metal-only change: the spare cells taken get new connections, and the D input of u_writer.smp_field moves to their output"
