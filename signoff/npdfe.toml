# ---------------------------------------------------------------------------
# npdfe.toml   sign-off of the consumer revision
# ---------------------------------------------------------------------------

include = "signoff/npdfe.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/synth/npdfe.v"
def   = "build/pnr/6_final.def"
gds   = "build/pnr/6_final.gds"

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
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "load_from_ns"
to_ns    = "load_to_ns"
