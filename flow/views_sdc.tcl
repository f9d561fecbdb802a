# ---------------------------------------------------------------------------
# views_sdc.tcl   constraints of one mode, written out flat
# ---------------------------------------------------------------------------

set views $::env(VIEW_DIR)
set mode  $::env(VIEW_MODE)

# ---------------------------------------------------------------------------
# Design at the slow corner
# ---------------------------------------------------------------------------

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(PNR_DIR)/6_final.odb
read_spef $views/$::env(VIEW_CELL)_rcmax.spef

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The port budgets count from a register clock pin near the mean arrival,
# which the SDC chooses with the tree and the slow parasitics loaded.  The
# written file names that pin, so it needs neither the project's variables
# nor its procedures.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -map_hpins $views/$::env(VIEW_CELL)_$mode.sdc
