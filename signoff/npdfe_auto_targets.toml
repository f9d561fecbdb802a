# ---------------------------------------------------------------------------
# npdfe_auto_targets.toml   automotive clock targets
# ---------------------------------------------------------------------------

# 60 ps of hold uncertainty on both clocks in both modes. The 0.75 ns
# transition limit is set in the constraints, whose limit sign-off holds.
[[timing.clock]]
name           = "clk"
uncertainty_ns = [0.06, 0.23]

[[timing.clock]]
name           = "hclk"
uncertainty_ns = [0.06, 0.23]
