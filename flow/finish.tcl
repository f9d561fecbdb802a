# ---------------------------------------------------------------------------
# finish.tcl   fill cells, supply connections and final views
# ---------------------------------------------------------------------------

set results $::env(PNR_DIR)
set reports $::env(PNR_REPORTS)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $results/5_route.odb

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Plain fill cells only. The kit's decap cells break rule M1.b next to some
# cells, and nothing in the specification asks for decap.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "$open_supplies supply pins are not connected"
}

set fills 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill* [[$inst getMaster] getName]]} {
    incr fills
  }
}
puts "finish: $fills fill cells"

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_def $results/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $results/6_final.v
write_db $results/6_final.odb.new
file rename -force $results/6_final.odb.new $results/6_final.odb
