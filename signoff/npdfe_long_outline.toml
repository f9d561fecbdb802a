# ---------------------------------------------------------------------------
# npdfe_long_outline.toml   outline of the derivative, frozen at its RTL
# ---------------------------------------------------------------------------

# 1,796.76 x 1,197.84 um, 3:2 at 52 % utilization of the first full pass
[[goal]]
figure = "die_area_um2"
max    = 2152231.0
