# ---------------------------------------------------------------------------
# npdfe_auto.sdc   automotive timing constraints of the equalizer
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Consumer constraints
# ---------------------------------------------------------------------------

# The automotive stepping has the consumer part's clocks, modes, budgets and
# exceptions, so the consumer file is read first, from the folder of this
# one, whatever the working folder of the tool.
source [file join [file dirname [info script]] npdfe.sdc]

# ---------------------------------------------------------------------------
# Automotive guard band
# ---------------------------------------------------------------------------

# 60 ps of hold uncertainty on every clock and 0.75 ns of transition,
# against 40 ps and 1.0 ns for the consumer part, as the guard band for
# aging. Both replace the consumer values in both modes.
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.75 [current_design]
