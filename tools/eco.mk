# ---------------------------------------------------------------------------
# eco.mk   repair options of the automotive ECO
# ---------------------------------------------------------------------------

# Options of laypnr's repair that OpenROAD lacks, for the ECO on a routed
# database. Hold and setup repair move no cell of their own accord (laypnr
# would move cells for shorter wires and off sagging rails), and setup
# repair changes only the cells of failing paths. The script swaps no pins,
# which in laypnr also leaves every cone of logic as it is.
ECO_HOLD_OPTIONS  = -skip_cell_moves
ECO_SETUP_OPTIONS = -skip_cell_moves -few_cells
