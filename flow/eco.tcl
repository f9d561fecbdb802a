# ---------------------------------------------------------------------------
# eco.tcl   automotive hold and slew ECO on the consumer layout
# ---------------------------------------------------------------------------

set source  $::env(ECO_SOURCE_DIR)
set results $::env(ECO_DIR)
set reports $::env(ECO_REPORTS)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $source/6_final.odb
source $::env(RC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Modes and parasitics
# ---------------------------------------------------------------------------

# Both modes are timed at both corners, as in the consumer route, with the
# automotive constraints. Commands that name no scene time func.
proc read_modes {} {
  foreach mode {func shift} {
    set_mode $mode
    set ::SIGNOFF_MODE $mode
    read_sdc $::env(ECO_SDC)
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

set ::clock_tree_built 1
read_modes
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIBS)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIBS)
set_mode func
set scenes {slow fast shift_slow shift_fast}

# The routed wires are extracted with the kit's rules, and the capacitance
# is scaled by 1.12 for the slow corner and 0.88 for the fast one, which is
# how sign-off derives its maximum and minimum RC from the nominal rules.
# On the consumer database this read setup and hold within 10 ps of
# sign-off. Case analysis is lifted first, because nets held constant get
# no parasitics.
proc annotate {label} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $::env(ECO_DIR)/parasitics/${label}_nominal.spef
  file mkdir [file dirname $nominal]
  write_spef $nominal
  set stream [open $nominal]
  set text [read $stream]
  close $stream
  file delete $nominal
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef $::env(ECO_DIR)/parasitics/${label}_$corner.spef
    set stream [open $spef w]
    puts -nonewline $stream [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $stream
    read_spef -corner $corner $spef
    read_spef -corner shift_$corner $spef
  }
  read_modes
}

# Worst slacks and transition of one state of the layout. Slew is judged
# with case analysis lifted, as sign-off does for test_mode and scan_en.
proc timing_report {label} {
  set file $::env(ECO_REPORTS)/eco_timing_$label.rpt
  set out [open $file w]
  foreach scene $::scenes {
    puts $out [format "%-8s %-11s setup WNS %7.3f ns  hold WNS %7.3f ns" $label $scene \
                 [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  close $out

  unset_case_analysis [get_ports {test_mode scan_en}]
  foreach scene $::scenes {
    set out [open $file a]
    puts $out "\nscene $scene"
    close $out
    report_check_types -max_slew -max_capacitance -max_fanout -scene $scene -digits 3 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scene $scene -digits 3 >> $file
  }
  read_modes
  puts [exec cat $file]
}

# Hold ends near the limit, one line a scene and end, for the count of the
# fixes by class
proc hold_ends {label} {
  set out [open $::env(ECO_REPORTS)/eco_hold_$label.txt w]
  foreach scene $::scenes {
    foreach path [find_timing_paths -path_delay min -scene $scene -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_REPORT)] {
      puts $out [format "%s %.4f %s" $scene [get_property $path slack] \
                   [get_full_name [get_property $path endpoint]]]
    }
  }
  close $out
}

file mkdir $results $reports
annotate consumer
timing_report consumer
hold_ends consumer

# ---------------------------------------------------------------------------
# Frozen cells and nets
# ---------------------------------------------------------------------------

# The clock tree, the macros and every register stay as they are: clock
# nets, every cell on them, registers and macros are marked dont_touch.
set frozen {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set_dont_touch [$net getName]
    foreach iterm [$net getITerms] {
      lappend frozen [[$iterm getInst] getName]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend frozen [$inst getName]
  }
}
foreach register [all_registers -cells] {
  lappend frozen [get_full_name $register]
}
set frozen [lsort -unique $frozen]
foreach name $frozen {
  set_dont_touch $name
}
puts "eco: [llength $frozen] clock-tree cells, registers and macros held"

# Masters, places and states of the consumer cells
set consumer [dict create]
foreach inst [$block getInsts] {
  dict set consumer [$inst getName] [list [[$inst getMaster] getName] \
    [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach setting $::env(ROUTE_ADJUSTMENT) {
  lassign [split $setting :] layer share
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# Transition first, with case analysis lifted so that the test inputs are
# repaired too. No pin is swapped, no buffer removed and no gate cloned, and
# the tool's own options of the make include keep the repair from moving
# cells, so only hold, slew and setup cells and new sizes differ from the
# consumer netlist.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
read_modes
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_OPTIONS)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_buffer_removal \
  -skip_gate_cloning -skip_last_gasp {*}$::env(ECO_SETUP_OPTIONS)

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------

# Cells that kept their master are locked, so that only new and resized
# cells are legalized. Every cell whose master or place then differs has
# the wires of its nets removed for the router.
proc legalize {consumer} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $consumer $name]
        && [lindex [dict get $consumer $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set changed 0
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $consumer $name]} {
      lassign [dict get $consumer $name] master location orient
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]
          && $orient eq [$inst getOrient]} {
        continue
      }
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  set wires 0
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr wires
    }
  }
  puts "eco: $changed cells new, resized or moved; wires of $wires nets removed"
}

legalize $consumer
global_route -end_incremental -congestion_report_file $reports/eco_grt_congestion.rpt

# ---------------------------------------------------------------------------
# Detailed route and antennas
# ---------------------------------------------------------------------------

set drc_report $reports/eco_route_drc.rpt
proc route {drc_report} {
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_time_limit $::env(ROUTE_TIME_LIMIT) \
    -verbose 1
}
route $drc_report

# Rerouted nets can break the antenna rule again. Diodes then go in as in
# the consumer route, and the router runs once more, up to three rounds.
for {set round 1} {$round <= 3} {incr round} {
  set antennas [check_antennas -report_file $reports/eco_route_antenna.rpt]
  puts "eco: round $round, $antennas antenna violations"
  if {$antennas == 0} {
    break
  }
  global_route -start_incremental
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
  legalize $consumer
  global_route -end_incremental
  route $drc_report
}

set router_violations 0
if {[file exists $drc_report]} {
  set router_violations [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
}
puts "eco: $router_violations router violations, $antennas antenna violations"

# ---------------------------------------------------------------------------
# Fill and supplies
# ---------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_def $results/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $results/6_final.v
write_db $results/6_final.odb.new

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------

annotate eco
timing_report eco
hold_ends eco

set setup_wns [tcl::mathfunc::min {*}[lmap scene $scenes {worst_slack -max -scene $scene}]]
set hold_wns  [tcl::mathfunc::min {*}[lmap scene $scenes {worst_slack -min -scene $scene}]]
puts [format "eco: setup WNS %.3f ns, hold WNS %.3f ns at 60 ps, over both modes and corners" \
        $setup_wns $hold_wns]

# The database is kept only for a clean result, so that make redoes the
# stage otherwise.
set faults {}
if {$open_supplies > 0} {
  lappend faults "$open_supplies supply pins are not connected"
}
if {$router_violations > 0 || $antennas > 0} {
  lappend faults "$router_violations router and $antennas antenna violations remain"
}
if {$setup_wns < 0} {
  lappend faults "setup WNS is [format %.3f $setup_wns] ns"
}
if {$hold_wns < 0} {
  lappend faults "hold WNS is [format %.3f $hold_wns] ns"
}
if {[llength $faults] > 0} {
  file delete $results/6_final.odb.new
  error "eco: [join $faults {; }]"
}
file rename -force $results/6_final.odb.new $results/6_final.odb
