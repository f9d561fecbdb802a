# ---------------------------------------------------------------------------
# npdfe_fast.sdc   timing constraints of the 160 MHz speed grade
# ---------------------------------------------------------------------------

# The speed grade keeps the released block's modes, port budgets in ns,
# uncertainty, derates and exceptions. Only clk in func mode and the bounds
# that follow its period change, to 6.25 ns, and the bound of hresetn into
# the clk domain adds the mean hclk arrival at which its input is launched.
set ::npdfe_clk_period 6.25
set ::npdfe_port_arrival_limit 1.0
source [file join [file dirname [info script]] npdfe.sdc]
unset ::npdfe_clk_period ::npdfe_port_arrival_limit
