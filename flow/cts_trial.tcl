# ---------------------------------------------------------------------------
# cts_trial.tcl   trial clock tree with a west-to-middle trunk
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
read_db $results/2_place.odb
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------

# Strong buffers carry clk from its pin on the west edge to the middle of the
# band, about TRUNK_SPACING apart, and the tree is built from the last one.
# They are kept out of the tree builder's reach, which would buffer the trunk
# again otherwise.
set clk_pin [$block findBTerm clk]
set pin_box [$clk_pin getBBox]
set trunk_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set trunk_start [expr {[um [$core xMin]] + 10.0}]
set trunk_end [um [expr {([$core xMin] + [$core xMax]) / 2}]]

# A spacing of 0 builds no trunk, for comparison with the tree alone.
set segments -1
if {$::env(TRUNK_SPACING) > 0} {
  set segments [expr {max(1, round(($trunk_end - $trunk_start) / $::env(TRUNK_SPACING)))}]
  set step [expr {($trunk_end - $trunk_start) / $segments}]
}

set net [$clk_pin getNet]
set trunk {}
for {set index 0} {$index <= $segments} {incr index} {
  set x [expr {$trunk_start + $index * $step}]
  set buffer [insert_buffer -buffer_cell $::env(TRUNK_BUFFER) -net [$net getName] \
                -location [list $x $trunk_y] -buffer_name clk_trunk_$index \
                -net_name clk_trunk_$index]
  set inst [$block findInst [get_full_name $buffer]]
  lappend trunk $inst
  set net [[$inst getFirstOutput] getNet]
}
set tap_net $net
detailed_placement
foreach inst $trunk {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
  set output [[$inst getFirstOutput] getNet]
  if {$output ne $tap_net} {
    set_dont_touch [get_nets [$output getName]]
  }
}
puts [format "clock: trunk of %d %s from x %.0f to %.0f um at y %.0f um" [llength $trunk] \
        $::env(TRUNK_BUFFER) $trunk_start $trunk_end $trunk_y]

set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

# ---------------------------------------------------------------------------
# Root clock gates
# ---------------------------------------------------------------------------

# register and macro clock pins behind a clock gate
proc sinks_behind {gate} {
  set pins {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        lappend queue [[$inst getFirstOutput] getNet]
      } elseif {[string match sg13g2_*lgcp* $master]} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } else {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc sta_pins {iterms} {
  set pins {}
  foreach iterm $iterms {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  return $pins
}

# where each root gate stands against the centre of its registers
set root_gates {}
foreach gate $gates {
  if {[string match $::env(ROOT_GATES) [$gate getName]]} {
    lappend root_gates $gate
  }
}
foreach gate $root_gates {
  set sum_x 0.0
  set sum_y 0.0
  set sinks [sinks_behind $gate]
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lassign [$gate getLocation] x y
  set count [expr {max(1, [llength $sinks])}]
  set gate_place($gate) [list [um $x] [um $y] [um [expr {$sum_x / $count}]] [um [expr {$sum_y / $count}]]]
}

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------

clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -max_skew $::env(CTS_MAX_SKEW)

detailed_placement
check_placement

# Port delays that count from the clock arrival at the registers are set by
# the constraints once the tree is built, so they are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Latency reports
# ---------------------------------------------------------------------------

set latency $reports/3_cts_latency.rpt
report_clock_latency -digits 3 > $latency
report_clock_skew -setup -digits 3 >> $latency
report_clock_skew -hold -digits 3 >> $latency

# Late arrival at the slow corner, at the register and macro clock pins
proc sink_line {out label pins} {
  if {[llength $pins] == 0} {
    error "no clock sinks match $label"
  }
  set early 1e9
  set late -1e9
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
  }
  puts $out [format "%-30s %6d %9.3f %9.3f %9.3f" $label [llength $pins] $early $late \
               [expr {$late - $early}]]
  return [list $early $late]
}

proc sinks_of {pins pattern} {
  set found {}
  foreach pin $pins {
    if {[string match $pattern [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}

set all_sinks [all_registers -clock clk -clock_pins]
set branches $reports/3_cts_branches.rpt
set out [open $branches w]
puts $out "Slow-corner clock arrival at register clock pins of clk (ns)"
puts $out [format "%-30s %6s %9s %9s %9s" group sinks earliest latest spread]
lassign [sink_line $out "all registers and macros" $all_sinks] clk_early clk_late
sink_line $out "predictor (u_predictor)" [sinks_of $all_sinks u_predictor.*]
sink_line $out "output (u_output)" [sinks_of $all_sinks u_output.*]
sink_line $out "u_coef1 macro clock pins" [sinks_of $all_sinks u_coef1.u_ram/*]
sink_line $out "u_coef0 macro clock pins" [sinks_of $all_sinks u_coef0.u_ram/*]
sink_line $out "delay-line macro clock pins" [sinks_of $all_sinks u_dly_*.u_ram/*]
foreach gate $root_gates {
  sink_line $out "behind [$gate getName]" [sta_pins [sinks_behind $gate]]
}
puts $out ""
puts $out "Slow-corner arrival at the trunk and the clock gates (ns)"
foreach inst $trunk {
  set name [$inst getName]
  puts $out [format "%-30s %9.3f" "$name output" [get_property [get_pins $name/X] arrival_max_rise]]
}
foreach gate $root_gates {
  set name [$gate getName]
  puts $out [format "%-30s %9.3f" "$name input" [get_property [get_pins $name/CLK] arrival_max_rise]]
}
set inputs {}
foreach gate $gates {
  if {[lsearch $root_gates $gate] < 0} {
    lappend inputs [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
  }
}
if {[llength $inputs] > 0} {
  set inputs [lsort -real $inputs]
  puts $out [format "%-30s %9.3f to %.3f" "[llength $inputs] fine-grain gates" \
               [lindex $inputs 0] [lindex $inputs end]]
}
puts $out ""
puts $out "Root clock gates against the centre of their registers (um)"
foreach gate $root_gates {
  puts $out [format "%-30s %6.0f %6.0f   centre %6.0f %6.0f" [$gate getName] {*}$gate_place($gate)]
}
close $out
puts [exec cat $branches]
puts [format "clock: clk insertion %.3f ns, spread %.3f ns" $clk_late [expr {$clk_late - $clk_early}]]

# ---------------------------------------------------------------------------
# Timing with the trial tree
# ---------------------------------------------------------------------------

set timing $reports/3_cts_timing.rpt
report_worst_slack -max -digits 3 > $timing
report_tns -max -digits 3 >> $timing
report_checks -path_delay max -group_path_count 10 -format end >> $timing
report_checks -path_delay min -group_path_count 20 -format end >> $timing
report_checks -path_delay min -group_path_count 5 -digits 3 >> $timing

set hold_slow [worst_slack -min -corner slow]
set hold_fast [worst_slack -min -corner fast]
set endpoints [concat [all_registers -data_pins] [all_registers -async_pins] [all_outputs]]
proc hold_misses {endpoints} {
  set misses 0
  set macro_misses 0
  foreach pin $endpoints {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < 0} {
      incr misses
      if {[string match *.u_ram/* [get_full_name $pin]]} {
        incr macro_misses
      }
    }
  }
  return [list $misses $macro_misses]
}
lassign [hold_misses $endpoints] hold_count macro_count
puts [format "clock: setup WNS %.3f ns, TNS %.3f ns" [worst_slack -max] [total_negative_slack -max]]
puts [format "clock: hold WNS %.3f ns (slow), %.3f ns (fast); %d endpoints miss, %d macro pins" \
        $hold_slow $hold_fast $hold_count $macro_count]

# ---------------------------------------------------------------------------
# Trial repair
# ---------------------------------------------------------------------------

# Setup is repaired once on the propagated clocks, and hold at both corners
# to size the delay cells that the macro inputs need.  The trial route then
# sees these cells.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
estimate_parasitics -placement
puts [format "clock: setup WNS %.3f ns, TNS %.3f ns after setup repair" \
        [worst_slack -max] [total_negative_slack -max]]

set cells_before [llength [get_cells *]]
set area_before [rsz::design_area]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement
set added [expr {[llength [get_cells *]] - $cells_before}]
set added_area [expr {([rsz::design_area] - $area_before) * 1e12}]
puts [format "clock: hold repair added %d cells, %.0f um2; hold WNS %.3f ns (slow), %.3f ns (fast)" \
        $added $added_area [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
puts [format "clock: setup WNS %.3f ns, TNS %.3f ns after hold repair" \
        [worst_slack -max] [total_negative_slack -max]]
report_checks -path_delay max -group_path_count 10 -format end >> $timing
report_checks -path_delay min -group_path_count 10 -format end >> $timing

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_def $results/3_cts_trial.def
write_db $results/3_cts_trial.odb.new
file rename -force $results/3_cts_trial.odb.new $results/3_cts_trial.odb
