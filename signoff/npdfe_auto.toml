# ---------------------------------------------------------------------------
# npdfe_auto.toml   sign-off of the automotive revision
# ---------------------------------------------------------------------------

include = ["signoff/npdfe.limits.toml", "signoff/npdfe_sources.toml", "signoff/npdfe_design.toml",
           "signoff/npdfe_auto_targets.toml"]
design  = "design.json"
patience = 4

# The automotive layout of release 1.2 is the same change made on the
# automotive routed base of release 1.1, which is rebuilt in start.
[vars]
layout = "build/lock_lost_auto"
start  = "build/eco"

[files]
synth = "build/synth/npdfe.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ---------------------------------------------------------------------------
# Frozen since release 1.1
# ---------------------------------------------------------------------------

# The same spare cells and pin as in the consumer revision, on the
# automotive base. That the automotive revision is still an ECO of the
# consumer one is shown by npdfe_auto_eco.toml.
[frozen]
start  = "$start/6_final.def"
keep   = ["base_layers", "placement", "clock_tree", "netlist", "ports", "pins", "pin_order", "outline"]
except = ["spare_19_flop_0", "spare_21_flop_0", "spare_26_flop_0",
          "spare_21_nand2_0", "spare_21_nand2_1", "spare_21_nor2_1",
          "spare_26_nand2_0", "spare_26_nand2_1", "spare_26_nor2_0", "spare_26_nor2_1",
          "spare_26_inv_0", "spare_26_oai21_0", "spare_26_mux2_0", "spare_29_nand2_0",
          "u_ahb._467_"]
reason = "release 1.2 adds STATUS.LOCK_LOST in the metal layers: the spare cells taken get new connections and pin B1 of u_ahb._467_ moves to their output"
