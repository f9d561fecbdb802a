# ---------------------------------------------------------------------------
# spare_eco.mk   router options and wiring check of the spare-cell ECO
# ---------------------------------------------------------------------------

# laypnr's detailed router mends antenna violations with repeaters unless
# it is held to metal bridges, and a metal-only change may add no cell.
SPARE_ROUTE_OPTIONS = -bridge_antennas

# laypnr's own check of opens, dead ends and rings by metal alone
SPARE_WIRING_CHECK = check_wiring
