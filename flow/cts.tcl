# ---------------------------------------------------------------------------
# cts.tcl   port buffers, clock trees and timing repair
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

read_modes
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIBS)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIBS)
set_mode func

# ---------------------------------------------------------------------------
# Repair of limits
# ---------------------------------------------------------------------------

# test_mode and scan_en are held by case analysis in the functional
# constraints, and the timer then leaves their nets without parasitics, so
# repair would not see them although they reach every clock gate and scan
# flop and switch in test. Their case analysis is lifted for each repair of
# limits, and the constraints are read again after it.
proc repair_limits {estimate} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  estimate_parasitics $estimate
  repair_design -slew_margin $::env(SLEW_MARGIN)
  read_modes
  estimate_parasitics $estimate
}

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------

# Every port that switches, scan_en too, gets its own buffer beside the pin,
# so that the outside driver and load see one cell. Clock ports are left to
# the tree.
unset_case_analysis [get_ports {test_mode scan_en}]
buffer_ports
repair_limits -placement

# Repair may split a port net that already had a buffer and hang logic on
# it, as it did on hresetn, or move the port's one buffer far from the pin,
# as it did on a scan input of the speed grade (a buffer 700 um inside, the
# port's wire then loading the outside driver and breaking the lumped pin
# of the timing model). Such an input gets one more buffer at the pin, and
# every port net is then kept from later repairs. The buffers that
# buffer_ports places stand within 25 um of their pins.
proc sole_buffer {bterm iterms} {
  if {[llength $iterms] != 1} {
    return 0
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return 0
  }
  set pin [$bterm getBBox]
  set cell [$inst getBBox]
  set distance [expr {abs(([$cell xMin] + [$cell xMax]) - ([$pin xMin] + [$pin xMax])) / 2 +
                      abs(([$cell yMin] + [$cell yMax]) - ([$pin yMin] + [$pin yMax])) / 2}]
  return [expr {[um $distance] <= $::env(PORT_BUFFER_REACH)}]
}

set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in {clk hclk} || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT" && ![sole_buffer $bterm $iterms]} {
    set box [$bterm getBBox]
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [$net getName] \
      -location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                      [um [expr {([$box yMin] + [$box yMax]) / 2}]]] \
      -buffer_name port_buffer_$added -net_name port_net_$added
    incr added
    set net [$bterm getNet]
  }
  set_dont_touch [get_nets [$net getName]]
}
puts "cts: $added inputs buffered again at the pin"
detailed_placement

# ---------------------------------------------------------------------------
# Reset crossings
# ---------------------------------------------------------------------------

# hresetn enters the clk domain only at the D input of its synchronizer,
# under a bound of one clk period less the bus budget. The hclk registers
# that hresetn resets directly need hold cells for their removal check, and
# on a shared net these cells ate that bound. The synchronizer input gets a
# buffer of its own beside the pin, fed straight from the port buffer.
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

foreach {port pattern} $::env(RESET_CROSSINGS) {
  set bterm [$block findBTerm $port]
  set port_buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  set source [[$port_buffer getFirstOutput] getNet]
  set pins [get_pins $pattern]
  if {[llength $pins] == 0} {
    error "cts: no pin matches '$pattern' for the crossing of $port"
  }
  set loads {}
  foreach pin $pins {
    set iterm [$block findITerm [get_full_name $pin]]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $source
    lappend loads [get_full_name $pin]
    # A repair buffer that fed only this pin is left without a load.
    set old_driver [driver_inst $old_net]
    if {$old_net ne $source && [llength [$old_net getITerms]] == 1
        && $old_driver ne "NULL"} {
      puts "cts: [$old_driver getName] lost its only load and is removed"
      odb::dbInst_destroy $old_driver
      odb::dbNet_destroy $old_net
    }
  }
  # With the synchronizer beside the pin, its buffer takes the port's own
  # net beside the port buffer, which saves the port buffer's delay.
  if {$::env(RESET_CROSSING_AT_PIN)} {
    set port_net [get_nets [[$bterm getNet] getName]]
    unset_dont_touch $port_net
    foreach load $loads {
      set iterm [$block findITerm $load]
      $iterm disconnect
      $iterm connect [$bterm getNet]
    }
    set source [$bterm getNet]
  }
  set box [$bterm getBBox]
  set buffer [insert_buffer -buffer_cell $::env(CROSSING_BUFFER) -load_pins $loads \
                -location [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                                [um [expr {([$box yMin] + [$box yMax]) / 2}]]] \
                -buffer_name ${port}_crossing -net_name ${port}_crossing]
  set inst [$block findInst [get_full_name $buffer]]
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [[[$inst getFirstOutput] getNet] getName]]
  if {$::env(RESET_CROSSING_AT_PIN)} {
    set_dont_touch [get_nets [$source getName]]
  }
  puts "cts: [llength $loads] synchronizer input of $port on [$inst getName], fed from [$source getName]"
}

# The nets into the reset synchronizers are kept from repair, so that the
# removal hold cells of hresetn land on its own branch and not after the
# gate that it shares with rst_n.
set sync_nets {}
foreach pin [get_pins $::env(RESET_SYNC_PINS)] {
  lappend sync_nets [get_full_name [get_nets -of_objects $pin]]
}
set sync_nets [lsort -unique $sync_nets]
foreach net $sync_nets {
  set_dont_touch [get_nets $net]
}
puts "cts: [llength $sync_nets] nets into the reset synchronizers kept from repair"
detailed_placement

# ---------------------------------------------------------------------------
# Trunk of clk
# ---------------------------------------------------------------------------

# The trunk buffers are placed by hand from the west pin to the middle of the
# band and then kept from the tree builder, which would buffer them again.
set clk_pin [$block findBTerm clk]
set pin_box [$clk_pin getBBox]
set trunk_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set trunk_start [expr {[um [$core xMin]] + 10.0}]
set trunk_end [um [expr {([$core xMin] + [$core xMax]) / 2}]]
set segments [expr {max(1, round(($trunk_end - $trunk_start) / $::env(TRUNK_SPACING)))}]
set step [expr {($trunk_end - $trunk_start) / $segments}]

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
puts [format "cts: trunk of %d %s from x %.0f to %.0f um at y %.0f um" [llength $trunk] \
        $::env(TRUNK_BUFFER) $trunk_start $trunk_end $trunk_y]

# ---------------------------------------------------------------------------
# Clock branches
# ---------------------------------------------------------------------------

# CLOCK_BRANCHES pairs a clock port with a pattern of registers far from the
# rest of its domain.  Their clock pins are taken off the tree and get a
# chain of their own from the pin afterwards, because the tree builder
# would otherwise balance the whole domain to their branch.  The clock then
# gets a root buffer beside its pin.  The hclk
# synchronizer of rst_n must sit by rst_n on the west edge, and with it in
# the tree every hclk register arrived 0.2 ns later, which the bound of
# hresetn into its clk synchronizer cannot take at 160 MHz.
set branches {}
foreach {port pattern} $::env(CLOCK_BRANCHES) {
  set clock_net [[$block findBTerm $port] getNet]
  set pins {}
  foreach iterm [$clock_net getITerms] {
    if {[string match $pattern [[$iterm getInst] getName]]} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] == 0} {
    error "cts: no clock pin of $port matches '$pattern'"
  }
  foreach iterm $pins {
    $iterm disconnect
  }
  lappend branches $port $pins
}

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

# One tree for each clock, through the root gates. The kit's fanout limit of
# 8 binds clock nets too, so no cluster is larger.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_buffer $::env(CTS_LEAF_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW)

detailed_placement
check_placement

# Each branch runs from the clock pin in steps of TRUNK_SPACING to the
# centre of its registers, on the trunk's buffer.
foreach {port pins} $branches {
  set box [[$block findBTerm $port] getBBox]
  set start_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set start_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set start_x [expr {min(max($start_x, [um [$core xMin]] + 10.0), [um [$core xMax]] - 10.0)}]
  set start_y [expr {min(max($start_y, [um [$core yMin]] + 10.0), [um [$core yMax]] - 10.0)}]
  set sum_x 0.0
  set sum_y 0.0
  set loads {}
  foreach iterm $pins {
    $iterm connect [[$block findBTerm $port] getNet]
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + [um $x]}]
    set sum_y [expr {$sum_y + [um $y]}]
    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set end_x [expr {$sum_x / [llength $pins]}]
  set end_y [expr {$sum_y / [llength $pins]}]
  set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  set segments [expr {max(1, round($length / $::env(TRUNK_SPACING)))}]
  set chain {}
  for {set index $segments} {$index >= 0} {incr index -1} {
    set fraction [expr {double($index) / $segments}]
    set buffer [insert_buffer -buffer_cell $::env(TRUNK_BUFFER) -load_pins $loads \
                  -location [list [expr {$start_x + $fraction * ($end_x - $start_x)}] \
                                  [expr {$start_y + $fraction * ($end_y - $start_y)}]] \
                  -buffer_name ${port}_branch_$index -net_name ${port}_branch_$index]
    set inst [$block findInst [get_full_name $buffer]]
    lappend chain $inst
    set loads [list "[$inst getName]/A"]
  }
  detailed_placement
  foreach inst $chain {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst getFirstOutput] getNet] getName]]
  }
  puts [format "cts: branch of %s to %d registers, %d %s over %.0f um" $port [llength $pins] \
          [llength $chain] $::env(TRUNK_BUFFER) $length]

  # The tree left the pin driving the tops of its branches over about
  # 90 fF, so their buffers saw a slow edge.  One buffer beside the pin now
  # drives them all.
  set net [[$block findBTerm $port] getNet]
  set buffer [insert_buffer -buffer_cell $::env(TRUNK_BUFFER) -net [$net getName] \
                -location [list $start_x $start_y] -buffer_name ${port}_root -net_name ${port}_root]
  set inst [$block findInst [get_full_name $buffer]]
  detailed_placement
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
  puts "cts: [$inst getName] beside the $port pin drives [llength [[[$inst getFirstOutput] getNet] getITerms]] pins"
}

# Port budgets count from the mean clock arrival once the tree is built, so
# the constraints are read again before any repair.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Clock figures
# ---------------------------------------------------------------------------

proc arrival_spread {pins} {
  set early 1e9
  set late -1e9
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
  }
  return [list $early $late]
}

proc macro_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match *.u_ram/* [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

set out [open $reports/4_cts_clocks.rpt w]
puts $out "Slow-corner clock arrival at register and macro clock pins (ns)"
puts $out [format "%-26s %6s %9s %9s %9s" group sinks earliest latest spread]
foreach clock {clk hclk} {
  set pins [all_registers -clock $clock -clock_pins]
  lassign [arrival_spread $pins] early late
  set clock_late($clock) $late
  set clock_spread($clock) [expr {$late - $early}]
  puts $out [format "%-26s %6d %9.3f %9.3f %9.3f" $clock [llength $pins] $early $late \
               [expr {$late - $early}]]
}
set macro_pins [macro_clock_pins clk]
lassign [arrival_spread $macro_pins] early late
puts $out [format "%-26s %6d %9.3f %9.3f %9.3f" "clk macro clock pins" [llength $macro_pins] \
             $early $late [expr {$late - $early}]]
puts $out ""
foreach inst $trunk {
  set name [$inst getName]
  puts $out [format "%-26s %9.3f" "$name output" [get_property [get_pins $name/X] arrival_max_rise]]
}
close $out
report_clock_skew -setup -digits 3 >> $reports/4_cts_clocks.rpt
puts [exec cat $reports/4_cts_clocks.rpt]
puts [format "cts: clk insertion %.3f ns, spread %.3f ns; hclk insertion %.3f ns, spread %.3f ns" \
        $clock_late(clk) $clock_spread(clk) $clock_late(hclk) $clock_spread(hclk)]

puts [format "cts: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns (slow) %.3f ns (fast) %.3f ns (shift) before repair" \
        [worst_slack -max] [total_negative_slack -max] \
        [worst_slack -min -corner slow] [worst_slack -min -corner fast] \
        [worst_slack -min -scene shift_fast]]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

repair_limits -placement
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
estimate_parasitics -placement

# The margin is for the SRAM address and data inputs, whose hold at the fast
# corner was left near zero by smaller margins in earlier runs.
set cells_before [llength [get_cells *]]
set area_before [rsz::design_area]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement
estimate_parasitics -placement
puts [format "cts: hold repair added %d cells, %.0f um2" \
        [expr {[llength [get_cells *]] - $cells_before}] \
        [expr {([rsz::design_area] - $area_before) * 1e12}]]

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

set timing $reports/4_cts_timing.rpt
report_worst_slack -max -digits 3 > $timing
report_tns -max -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_checks -path_delay max -group_path_count 10 -format end >> $timing
report_checks -path_delay min -group_path_count 10 -format end >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

puts [format "cts: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns (slow) %.3f ns (fast) %.3f ns (shift)" \
        [worst_slack -max] [total_negative_slack -max] \
        [worst_slack -min -corner slow] [worst_slack -min -corner fast] \
        [worst_slack -min -scene shift_fast]]
puts [format "cts: %d instances, design area %.0f um2" [llength [get_cells *]] \
        [expr {[rsz::design_area] * 1e12}]]

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_def $results/4_cts.def
write_db $results/4_cts.odb.new
file rename -force $results/4_cts.odb.new $results/4_cts.odb
