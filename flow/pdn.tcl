# ---------------------------------------------------------------------------
# pdn.tcl   rails, Metal5 and TopMetal1 straps, macro taps
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# The Metal5 straps sit halfway between two rails and must stay narrow,
# because the rail stacks up to TopMetal1 need about 1.2 um of room beside
# them.  At 1.6 um the grid builder left whole rails unconnected.  At a pitch
# of eight rows every macro supply pin, the shortest 38.8 um long, is crossed.
set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
set row_height [expr {[$site getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set m5_offset [expr {$row_height / 2 - $::env(M5_STRAP_WIDTH) / 2}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer Metal5 -width $::env(M5_STRAP_WIDTH) \
  -pitch $::env(M5_STRAP_PITCH) -offset $m5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TM1_STRAP_WIDTH) \
  -pitch $::env(TM1_STRAP_PITCH) -offset $::env(TM1_STRAP_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ---------------------------------------------------------------------------
# Macro taps
# ---------------------------------------------------------------------------

# The core's Metal5 straps cross the SRAM supply pins, which run north and
# south on Metal4, and take them in.
define_pdn_grid -name sram -macro -cells $::env(SRAM_CELLS) -voltage_domains CORE
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen -failed_via_report $::env(PNR_REPORTS)/1_grid_vias.rpt
