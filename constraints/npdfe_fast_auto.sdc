# ---------------------------------------------------------------------------
# npdfe_fast_auto.sdc   automotive constraints of the 160 MHz speed grade
# ---------------------------------------------------------------------------

# The released automotive guard band on the speed grade's clocks
set ::npdfe_clk_period 6.25
source [file join [file dirname [info script]] npdfe_auto.sdc]
unset ::npdfe_clk_period
