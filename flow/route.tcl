# ---------------------------------------------------------------------------
# route.tcl   global route, repair, antennas and detailed route
# ---------------------------------------------------------------------------

set results $::env(PNR_DIR)
set reports $::env(PNR_REPORTS)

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
read_db $results/4_cts.odb
source $::env(RC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

# Both modes of the constraints are timed, each at both corners, so that
# repair also sees the shift-mode paths of scan_en and the resets, which
# the functional case analysis hides. Commands that name no scene time the
# functional mode.
proc read_modes {} {
  foreach mode {func shift} {
    set_mode $mode
    set ::SIGNOFF_MODE $mode
    read_sdc $::env(SDC_FILE)
    if {[info exists ::clock_tree_built]} {
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
}

set ::clock_tree_built 1
read_modes
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIBS)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIBS)
set_mode func

proc timing_line {label} {
  puts [format "route: %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns (slow) %.3f ns (fast) %.3f ns (shift)" \
          $label [worst_slack -max] [total_negative_slack -max] \
          [worst_slack -min -corner slow] [worst_slack -min -corner fast] \
          [worst_slack -min -scene shift_fast]]
}

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# Signals and clocks stay on Metal5 and below. Metal1 is left to the rails
# and pin access, and Metal2 and Metal3 keep a large share free, because
# crowding them slows detailed routing more than it gains.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach setting $::env(ROUTE_ADJUSTMENT) {
  lassign [split $setting :] layer share
  set_global_routing_layer_adjustment $layer $share
}

# Without -allow_congestion the stage stops on any overflow.
global_route -congestion_report_file $reports/5_grt_congestion.rpt -verbose

estimate_parasitics -global_routing
timing_line "global route"

# ---------------------------------------------------------------------------
# Repair on the global route
# ---------------------------------------------------------------------------

# Limits are repaired with the case analysis of test_mode and scan_en lifted,
# as after the tree. Hold gets a larger margin than after the tree, because
# fast-corner hold slack fell by about 0.07 ns from the global route to
# extracted wires, and sign-off read 0.03 ns less again at the macro inputs.
# Setup gets a margin because sign-off read up to 0.12 ns below the
# extracted wires here.
set cells_before [llength [get_cells *]]
global_route -start_incremental
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN)
read_modes
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_grt_congestion_repair.rpt
check_placement

estimate_parasitics -global_routing
puts "route: repair on the global route added [expr {[llength [get_cells *]] - $cells_before}] cells"
timing_line "global route after repair"

set grt_wns [worst_slack -max]
if {$grt_wns < $::env(ROUTE_WNS_LIMIT)} {
  error "setup WNS of $grt_wns ns on the global route is below the bar of $::env(ROUTE_WNS_LIMIT) ns"
}

set timing $reports/5_grt_timing.rpt
report_worst_slack -max -digits 3 > $timing
report_tns -max -digits 3 >> $timing
report_checks -path_delay max -group_path_count 10 -format end >> $timing
report_checks -path_delay min -group_path_count 10 -format end >> $timing

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

# Diodes go in on the global route, where they still move into free sites.
# The detailed router mends what remains with bridges.
set antenna_grt [check_antennas -report_file $reports/5_grt_antenna.rpt]
if {$antenna_grt > 0} {
  repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_placement
  check_placement
  global_route -start_incremental
  global_route -end_incremental
}
puts "route: $antenna_grt antenna violations on the global route"

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

set drc_report $reports/5_route_drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_time_limit $::env(ROUTE_TIME_LIMIT) \
  -verbose 1

set router_violations 0
if {[file exists $drc_report]} {
  set router_violations [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
}
set antenna_route [check_antennas -report_file $reports/5_route_antenna.rpt]
puts "route: $router_violations router violations, $antenna_route antenna violations"

# The router's patches are lost to extraction, so the results are written
# first.
write_def $results/5_route.def
write_db $results/5_route.odb.new
file rename -force $results/5_route.odb.new $results/5_route.odb

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------

# Nets held constant by case analysis get no parasitics, so it is lifted for
# the extraction and the constraints are read again after it.
unset_case_analysis [get_ports {test_mode scan_en}]
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
read_modes
timing_line "extracted"

set timing $reports/5_route_timing.rpt
report_worst_slack -max -digits 3 > $timing
report_tns -max -digits 3 >> $timing
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format end >> $timing
  report_checks -path_delay min -corner $corner -group_path_count 10 -format end >> $timing
}
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

# ---------------------------------------------------------------------------
# Automotive margins
# ---------------------------------------------------------------------------

# The automotive revision adds 20 ps of hold uncertainty and lowers the slew
# limit to 0.75 ns. The endpoints and nets that would miss are counted here
# against the instance budget of its ECO.
set hold_extra 0.020
set endpoints [concat [all_registers -data_pins] [all_registers -async_pins] [all_outputs]]
set hold_misses 0
set macro_misses 0
foreach pin $endpoints {
  set slack [get_property $pin slack_min]
  if {$slack ne "" && $slack < $hold_extra} {
    incr hold_misses
    if {[string match *.u_ram/* [get_full_name $pin]]} {
      incr macro_misses
    }
  }
}

set slew_limit 0.75
unset_case_analysis [get_ports {test_mode scan_en}]
set slow_nets {}
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $slew_limit} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend slow_nets [get_full_name $net]
    }
  }
}
set slow_nets [lsort -unique $slow_nets]

set instances [llength [get_cells *]]
set automotive $reports/5_route_automotive.rpt
set out [open $automotive w]
puts $out [format "hold endpoints under %.3f ns of slack: %d (%d macro pins)" $hold_extra $hold_misses $macro_misses]
puts $out [format "nets over %.2f ns of slew: %d" $slew_limit [llength $slow_nets]]
puts $out [format "instances: %d, 3 %% of them: %d" $instances [expr {$instances * 3 / 100}]]
foreach net [lrange $slow_nets 0 49] {
  puts $out "  $net"
}
close $out
puts [exec cat $automotive]

# ---------------------------------------------------------------------------
# Area
# ---------------------------------------------------------------------------

set cell_area 0
set macro_area 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "route: %d cells, %.0f um2 of cells, utilization %.1f %%" $cells \
        [expr {$cell_area / $dbu / $dbu}] [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
