# ---------------------------------------------------------------------------
# npdfe.toml   sign-off of the consumer revision
# ---------------------------------------------------------------------------

include = ["signoff/npdfe.limits.toml", "signoff/npdfe_sources.toml", "signoff/npdfe_design.toml"]
design  = "design.json"
patience = 4

# The layout of release 1.2 is the change on spare cells made on the routed
# base of release 1.1, which is rebuilt in start.
[vars]
layout = "build/lock_lost"
start  = "build/pnr"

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

# ---------------------------------------------------------------------------
# Frozen since release 1.1
# ---------------------------------------------------------------------------

# Only metal and vias differ. The three hclk spare flops hold LOCK two
# stages deep and the flag, the eleven spare gates form its set, clear and
# read, and pin B1 of u_ahb._467_, the gate that takes bit 4 of the read
# value into hrdata[4], moves to their output.
[frozen]
start  = "$start/6_final.def"
keep   = ["base_layers", "placement", "clock_tree", "netlist", "ports", "pins", "pin_order", "outline"]
except = ["spare_19_flop_0", "spare_21_flop_0", "spare_26_flop_0",
          "spare_21_nand2_0", "spare_21_nand2_1", "spare_21_nor2_1",
          "spare_26_nand2_0", "spare_26_nand2_1", "spare_26_nor2_0", "spare_26_nor2_1",
          "spare_26_inv_0", "spare_26_oai21_0", "spare_26_mux2_0", "spare_29_nand2_0",
          "u_ahb._467_"]
reason = "release 1.2 adds STATUS.LOCK_LOST in the metal layers: the spare cells taken get new connections and pin B1 of u_ahb._467_ moves to their output"
