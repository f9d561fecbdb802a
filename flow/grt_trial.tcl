# ---------------------------------------------------------------------------
# grt_trial.tcl   trial global route and congestion map
# ---------------------------------------------------------------------------

set results $::env(PNR_DIR)
set reports $::env(PNR_REPORTS)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $results/3_cts_trial.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(RC_FILE)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# Signals stay on Metal5 and below.  Metal1 carries the rails and is left
# to pin access.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach setting $::env(ROUTING_ADJUSTMENT) {
  lassign [split $setting :] layer share
  set_global_routing_layer_adjustment $layer $share
}

set overflow_report $reports/4_grt_overflow.rpt
global_route -allow_congestion -congestion_report_file $overflow_report -verbose

# ---------------------------------------------------------------------------
# Congestion map
# ---------------------------------------------------------------------------

# Each route guide adds the length by which it crosses gcell edges along its
# layer's direction, which is its length less one gcell, to the tiles that
# it lies in.  A tile's use is that length over the track length that its
# layers offer after the capacity adjustment.
set columns 16
set rows 10
set core [$block getCoreArea]
set tile_w [expr {double([$core dx]) / $columns}]
set tile_h [expr {double([$core dy]) / $rows}]

array set adjustment {}
foreach setting $::env(ROUTING_ADJUSTMENT) {
  lassign [split $setting :] layer share
  set adjustment($layer) $share
}

set routing_layers {}
set capacity_h 0.0
set capacity_v 0.0
for {set level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]} \
    {$level <= [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set name [$layer getName]
  set keep [expr {1.0 - ([info exists adjustment($name)] ? $adjustment($name) : 0.0)}]
  set pitch [$layer getPitch]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set capacity_h [expr {$capacity_h + $keep * $tile_w * $tile_h / $pitch}]
  } else {
    set capacity_v [expr {$capacity_v + $keep * $tile_h * $tile_w / $pitch}]
  }
  set direction($name) [$layer getDirection]
}

for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set use_h($row,$column) 0.0
    set use_v($row,$column) 0.0
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    set name [[$guide getLayer] getName]
    if {![info exists direction($name)]} {
      continue
    }
    set box [$guide getBox]
    set x0 [expr {[$box xMin] - [$core xMin]}]
    set x1 [expr {[$box xMax] - [$core xMin]}]
    set y0 [expr {[$box yMin] - [$core yMin]}]
    set y1 [expr {[$box yMax] - [$core yMin]}]
    if {$direction($name) eq "HORIZONTAL"} {
      set half [expr {($y1 - $y0) / 2.0}]
      set x0 [expr {$x0 + $half}]
      set x1 [expr {$x1 - $half}]
    } else {
      set half [expr {($x1 - $x0) / 2.0}]
      set y0 [expr {$y0 + $half}]
      set y1 [expr {$y1 - $half}]
    }
    set row [expr {min($rows - 1, max(0, int((($y0 + $y1) / 2.0) / $tile_h)))}]
    set column [expr {min($columns - 1, max(0, int((($x0 + $x1) / 2.0) / $tile_w)))}]
    if {$direction($name) eq "HORIZONTAL"} {
      for {set c [expr {max(0, int($x0 / $tile_w))}]} {$c <= min($columns - 1, int($x1 / $tile_w))} {incr c} {
        set overlap [expr {min($x1, ($c + 1) * $tile_w) - max($x0, $c * $tile_w)}]
        if {$overlap > 0} {
          set use_h($row,$c) [expr {$use_h($row,$c) + $overlap}]
        }
      }
    } else {
      for {set r [expr {max(0, int($y0 / $tile_h))}]} {$r <= min($rows - 1, int($y1 / $tile_h))} {incr r} {
        set overlap [expr {min($y1, ($r + 1) * $tile_h) - max($y0, $r * $tile_h)}]
        if {$overlap > 0} {
          set use_v($r,$column) [expr {$use_v($r,$column) + $overlap}]
        }
      }
    }
  }
}

set total_use 0.0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set total_use [expr {$total_use + $use_h($row,$column) + $use_v($row,$column)}]
  }
}
puts [format "route: guides cross %.0f um of gcell edges, %.1f %% of the core's capacity" \
        [expr {$total_use / $dbu}] [expr {100.0 * $total_use / ($rows * $columns * ($capacity_h + $capacity_v))}]]

set map $reports/4_grt_congestion_map.rpt
set out [open $map w]
puts $out [format "Routing use by tile, horizontal/vertical in percent of capacity (%d x %d tiles of %.0f x %.0f um, north at top)" \
             $columns $rows [expr {$tile_w / $dbu}] [expr {$tile_h / $dbu}]]
set peak 0.0
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line [format "%6.0f |" [expr {([$core yMin] + ($row + 0.5) * $tile_h) / $dbu}]]
  for {set column 0} {$column < $columns} {incr column} {
    set h [expr {100.0 * $use_h($row,$column) / $capacity_h}]
    set v [expr {100.0 * $use_v($row,$column) / $capacity_v}]
    set peak [expr {max($peak, $h, $v)}]
    append line [format " %3.0f/%-3.0f" $h $v]
  }
  puts $out $line
}
close $out
puts [exec cat $map]
puts [format "route: busiest tile at %.0f %% of its capacity" $peak]

# ---------------------------------------------------------------------------
# Timing on the global route
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
set timing $reports/4_grt_timing.rpt
report_worst_slack -max -digits 3 > $timing
report_tns -max -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_checks -path_delay max -group_path_count 10 -format end >> $timing
report_checks -path_delay max -group_path_count 5 -digits 3 >> $timing
puts [format "route: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns on the global route" \
        [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

write_def $results/4_grt_trial.def
write_db $results/4_grt_trial.odb.new
file rename -force $results/4_grt_trial.odb.new $results/4_grt_trial.odb
