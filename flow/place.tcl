# ---------------------------------------------------------------------------
# place.tcl   placement, scan stitching and repair at the slow corner
# ---------------------------------------------------------------------------

set results $::env(PNR_DIR)
set reports $::env(PNR_REPORTS)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $results/1_floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# First placement and scan chains
# ---------------------------------------------------------------------------

# Buffers from synthesis were chosen without places, and repair puts back
# those that the placed design needs.  Without a list this strips every
# buffer, so it must stay ahead of any clock tree.
remove_buffers

# Read data goes straight from each macro to its register, as the plan has
# it, so repair is kept off these nets.  It had put buffers on 40 of them.
set read_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend read_nets [[$iterm getNet] getName]
    }
  }
}
set_dont_touch [get_nets $read_nets]

# The chains are stitched by location, so the flops are placed once without
# them.  This placement only needs to be close: the next one starts from it.
global_placement -density $::env(PLACE_DENSITY)

source flow/scan_stitch.tcl

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

source flow/spares.tcl

# ---------------------------------------------------------------------------
# Memory read registers
# ---------------------------------------------------------------------------

proc driver_inst {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Each read register goes just beyond the hold room, in front of the
# macro's output pin that it takes, and is held there through the
# timing-driven placement.  Behind a clock gate of their own, the registers
# were drawn towards the gate and its enable, up to 540 um from the macro,
# and the read nets, which repair must not buffer, broke the macros'
# capacitance limit.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [expr {round(($::env(MACRO_HALO_Y) + $::env(HOLD_ROOM_DEPTH) + $::env(READ_REGISTER_GAP)) * $dbu)}]
set read_registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set y [expr {[$box yMax] + $reach}]
  } else {
    set y [expr {[$box yMin] - $reach - $row_height}]
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {![$load isInputSignal] || [[$register getMaster] getType] ne "CORE"} {
        continue
      }
      $register setLocation [expr {$pin_x - [[$register getMaster] getWidth] / 2}] $y
      lappend read_registers $register
    }
  }
}
detailed_placement
foreach register $read_registers {
  $register setPlacementStatus FIRM
}
puts "place: [llength $read_registers] memory read registers in front of their pins"

# ---------------------------------------------------------------------------
# Memory clock gates
# ---------------------------------------------------------------------------

# Each macro's clock pins are driven by a gate of their own, which stops the
# clock while the self-test switches the macro's port. The gate goes in
# front of the macro's clock pin, beside its read registers, so that the
# gated net stays a short stub and the tree reaches the gate like a sink.
set memory_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set clock_iterm [$inst findITerm A_CLK]
  set gate [driver_inst [$clock_iterm getNet]]
  if {$gate eq "NULL" || ![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} {
    error "place: the clock of macro [$inst getName] comes from no clock gate"
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set y [expr {[$box yMax] + $reach + $row_height}]
  } else {
    set y [expr {[$box yMin] - $reach - 2 * $row_height}]
  }
  lassign [$clock_iterm getAvgXY] found pin_x pin_y
  $gate setLocation [expr {$pin_x - [[$gate getMaster] getWidth] / 2}] $y
  lappend memory_gates $gate
}
detailed_placement
foreach gate $memory_gates {
  $gate setPlacementStatus FIRM
}
puts "place: [llength $memory_gates] memory clock gates in front of their macros"

# ---------------------------------------------------------------------------
# Root clock gates
# ---------------------------------------------------------------------------

# registers behind a clock gate, also behind the gates that it feeds
proc registers_behind {gate} {
  set registers {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } else {
        lappend registers $inst
      }
    }
  }
  return $registers
}

# The placer leaves each root gate beside the register that drives its
# enable, near the sequencer, and the tree builder starts the gated subtree
# among the registers.  Held at the centre of their registers instead, the
# gates pulled the sequencer apart and cost about 0.5 ns after the tree, so
# that placement is only kept as a choice (ROOT_GATE_PLACE = registers).
set root_gates {}
foreach inst [$block getInsts] {
  if {[string match $::env(ROOT_GATES) [$inst getName]]
      && [string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    lappend root_gates $inst
  }
}
if {[llength $root_gates] == 0} {
  error "no root clock gate matches $::env(ROOT_GATES)"
}
if {$::env(ROOT_GATE_PLACE) eq "registers"} {
  foreach gate $root_gates {
    set registers [registers_behind $gate]
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $registers {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $registers]
    $gate setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    $gate setPlacementStatus FIRM
  }
} elseif {$::env(ROOT_GATE_PLACE) ne "placer"} {
  error "ROOT_GATE_PLACE is '$::env(ROOT_GATE_PLACE)', expected placer or registers"
}

# ---------------------------------------------------------------------------
# Timing-driven placement
# ---------------------------------------------------------------------------

global_placement -incremental -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
foreach inst [concat $root_gates $read_registers $memory_gates] {
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

estimate_parasitics -placement

# One tie cell drives every constant macro pin after synthesis; each load
# gets its own tie cell beside it.
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Constraint coverage
# ---------------------------------------------------------------------------

# Stop on an endpoint that no constraint reaches, now that the chains end on
# the scan outputs.
set coverage $reports/2_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $coverage
if {![file exists $coverage]} {
  error "the constraint check wrote no report"
}
set unconstrained [string trim [exec cat $coverage]]
if {$unconstrained ne ""} {
  puts $unconstrained
  error "endpoints without constraints, see $coverage"
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
set timing $reports/2_place_timing.rpt
report_worst_slack -max -digits 3 > $timing
report_tns -max -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_checks -path_delay max -group_path_count 20 -format end >> $timing
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} \
  -digits 3 >> $timing
report_check_types -violators >> $timing
report_design_area > $reports/2_place_area.rpt

set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "place: cells %.0f um2, macros %.0f um2, utilization %.1f %%" \
        [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] \
        [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

set wns [worst_slack -max]
set tns [total_negative_slack -max]
puts [format "place: WNS %.3f ns, TNS %.3f ns (bar %.3f ns)" $wns $tns $::env(WNS_LIMIT)]
if {$wns < $::env(WNS_LIMIT)} {
  puts "place: WNS misses the bar of $::env(WNS_LIMIT) ns; see $timing"
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_verilog $results/2_place.v
write_def $results/2_place.def
write_db $results/2_place.odb.new
file rename -force $results/2_place.odb.new $results/2_place.odb
