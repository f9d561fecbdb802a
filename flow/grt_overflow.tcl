# ---------------------------------------------------------------------------
# grt_overflow.tcl   where the first global routes overflow
# ---------------------------------------------------------------------------

# Reads the database before routing (OVERFLOW_DB), routes it globally with
# the layers and adjustments of route.tcl but without the router's extra
# iterations, and writes the gcell edges left over capacity to
# OVERFLOW_REPORT, for overflow_map.py to place on the floorplan. The
# database is not written back.

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(OVERFLOW_DB)
source $::env(RC_FILE)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach setting $::env(ROUTE_ADJUSTMENT) {
  lassign [split $setting :] layer share
  set_global_routing_layer_adjustment $layer $share
}

global_route -congestion_iterations 0 -allow_congestion \
  -congestion_report_file $::env(OVERFLOW_REPORT) -verbose

# The die and the macros, for the map
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts [format "DIE %.2f %.2f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    puts [format "MACRO %s %.1f %.1f %.1f %.1f" [$inst getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
