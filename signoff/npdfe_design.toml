# ---------------------------------------------------------------------------
# npdfe_design.toml   sign-off settings shared by every layout
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# The kit's behavioural models, with the testbench's fault and BIST enable
# checks bound into them, so that the self-test runs find the same faults
# and the same checks in the RTL and in both netlists.

[[macro]]
name  = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
         "tb/npdfe_tb_sram.sv"]

[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
         "tb/npdfe_tb_sram.sv"]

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

# The workload run of each block is named in its own file of the workload.
# The chip feeds the block from its own TopMetal2 straps, which run east and
# west across the block's TopMetal1 supply pins, taken at a pitch of 100 um
# for each net (VDD at y = 50 + 100 k um, VSS at y = 100 + 100 k um). Each
# crossing is a feed point, listed in the included file of sources.

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "hresetn"]
to     = ["u_rst_clk.first_stage", "u_rst_clk.second_stage", "u_rst_xh.first_stage", "u_rst_xh.second_stage"]
reason = "both resets are asserted asynchronously and released through the synchronizers of the domain that they enter"

[[crossing]]
scheme = "synchroniser"
modes  = ["func"]
from   = ["hresetn"]
to     = ["u_cdc.u_hresetn_sync.first_stage"]
reason = "hresetn reaches the clk domain only through its two-flop synchronizer, whose output clears the clk side of the crossings on clk edges"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["hresetn"]
reason = "AHB-Lite releases hresetn on an hclk edge, so the hclk registers take it directly, and its recovery and removal are timed against hclk with the bus budget"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.config_request", "u_cdc.config_ack", "u_cdc.status_request", "u_cdc.status_ack", "u_cdc.tap_request", "u_cdc.tap_ack", "u_cdc.clk_ready"]
reason = "request and acknowledge toggles of the three handshakes, and the ready flag of the clk side"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.config_hold_*", "u_cdc.tap_hold_*", "u_cdc.tap_response_*", "u_cdc.status_hold_*"]
reason = "data held stable from the request until the acknowledge, and loaded on the far side only after the synchronized toggle"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["htrans[0]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]", "in_data[10]"]
reason = "AHB-Lite SEQ and NONSEQ transfers are served alike, no register or tap holds more than 28 bits, and training control follows the field-sync flag alone, so the segment-sync flag is not used"
