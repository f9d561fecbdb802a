# ---------------------------------------------------------------------------
# utilization.tcl   cell and macro area over the core area
# ---------------------------------------------------------------------------

set database  $::env(OWN_DB)
set target    $::env(OWN_UTILIZATION)
set tolerance $::env(OWN_UTILIZATION_TOLERANCE)
set floor     $::env(OWN_UTILIZATION_FLOOR)

if {![file isfile $database]} {
  puts "OWN FAIL utilization database $database is missing"
  exit 1
}
read_db $database
set digest [string range [lindex [exec sha256sum $database] 0] 0 11]

# ---------------------------------------------------------------------------
# Areas
# ---------------------------------------------------------------------------

# Fill and decap cells are spacers in the cell LEF, and tap cells are well
# taps, so the master's class leaves them out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set spacers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  switch -- [$master getType] {
    BLOCK {
      set macro_area [expr {$macro_area + $area}]
      incr macros
    }
    CORE_SPACER - CORE_WELLTAP - ENDCAP - ENDCAP_PRE - ENDCAP_POST {
      incr spacers
    }
    default {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

puts [format "Utilization of %s (sha256 %s)" $database $digest]
puts [format "  %-32s %12.0f um2 (%d cells)" "standard cells" $cell_area $cells]
puts [format "  %-32s %12.0f um2 (%d macros)" "macros" $macro_area $macros]
puts [format "  %-32s %12d" "fill, decap and tap cells" $spacers]
puts [format "  %-32s %12.0f um2 (%.2f x %.2f um)" "core" $core_area \
        [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]

# The outline is frozen at the size that put the first full pass at the
# target. For a block whose floor is empty, a design that needs less area
# leaves the outline as it is, so only a utilization above the target and
# its tolerance fails. A floor holds the block to the band from below too.
if {$floor eq ""} {
  set band [format "at most %g + %g %%" $target $tolerance]
  set low 0.0
} else {
  set band [format "between %g - %g and %g + %g %%" $target $floor $target $tolerance]
  set low [expr {$target - $floor}]
}
set summary [format "%.2f %% of the core (%s of the frozen outline), %s" \
               $utilization $band [file tail $database]]
if {$utilization > $target + $tolerance || $utilization < $low} {
  puts "OWN FAIL utilization $summary"
  exit 1
}
puts "OWN PASS utilization $summary"
