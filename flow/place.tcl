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

# ---------------------------------------------------------------------------
# Synchronizer flops
# ---------------------------------------------------------------------------

# SYNC_CELLS gives, as PATTERN:CELL, synchronizer stages that take another
# scan flop, with its asynchronous set held inactive.  hresetn must reach
# the first stage of its clk synchronizer within the 6.25 ns crossing bound
# after its 5.0 ns bus budget and the hclk tree's 0.9 ns, and the D setup of
# sg13g2_sdfbbp_1 is 0.21 ns at the slow corner against 0.32 ns for
# sg13g2_sdfrbpq_1.
set db [ord::get_db]
foreach entry $::env(SYNC_CELLS) {
  lassign [split $entry :] pattern cell
  set master [$db findMaster $cell]
  if {$master eq "NULL" || [$master findMTerm SET_B] eq "NULL"} {
    error "place: $cell is no flop with an asynchronous set"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $pattern $name]} {
      continue
    }
    set location [$inst getLocation]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation {*}$location
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_set_tie]
    $tie setLocation {*}$location
    set high [odb::dbNet_create $block ${name}_set_high]
    [$tie findITerm L_HI] connect $high
    [$inst findITerm SET_B] connect $high
    incr swapped
  }
  if {$swapped == 0} {
    error "place: no instance matches '$pattern' for SYNC_CELLS"
  }
  global_connect
  puts "place: $swapped synchronizer stages on $cell"
}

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
# Reset synchronizers at their pins
# ---------------------------------------------------------------------------

# SYNC_AT_PINS gives each reset pin, as PIN:PATTERN,PATTERN, the registers
# that go beside the pin.  The cells on the pin's net go with them when it
# has at most four loads, and so do the gates on any net of at most four
# loads that these cells drive.  All are held there through the
# timing-driven placement.  At 160 MHz the reset bounds leave no time for a
# wire across the band: rst_n reached its synchronizer, 900 um away, 0.28 ns
# late, and hresetn its synchronizer's first stage 0.47 ns late.
proc small_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return [expr {[llength $loads] <= 4 ? $loads : {}}]
}

proc is_register {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}

set pin_cells {}
foreach entry $::env(SYNC_AT_PINS) {
  lassign [split $entry :] port patterns
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "place: no pin $port for SYNC_AT_PINS"
  }
  set cells [small_net_loads [$bterm getNet]]
  foreach pattern [split $patterns ,] {
    set matched [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $pattern]
    if {[llength $matched] == 0} {
      error "place: no cell matches '$pattern' for the pin $port"
    }
    lappend cells {*}[lmap name $matched {$block findInst $name}]
  }
  foreach inst $cells {
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach load [small_net_loads [$output getNet]] {
          if {![is_register $load]} {
            lappend cells $load
          }
        }
      }
    }
  }
  set cells [lsort -unique $cells]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 5 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $row_height)}]
  foreach inst $cells {
    $inst setLocation $x $y
    lappend pin_cells $inst
  }
  puts "place: [llength $cells] cells beside $port: [join [lsort [lmap inst $cells {$inst getName}]] {, }]"
}
if {[llength $pin_cells] > 0} {
  detailed_placement
  foreach inst $pin_cells {
    $inst setPlacementStatus FIRM
  }
}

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
foreach inst [concat $root_gates $read_registers $memory_gates $pin_cells] {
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
