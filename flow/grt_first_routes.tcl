# ---------------------------------------------------------------------------
# grt_first_routes.tcl   demand of the shortest global routes per gcell
# ---------------------------------------------------------------------------

# The router reports the overflow of its first routes by count only, so the
# routes that it takes with unlimited capacity are written instead, with the
# free tracks of every gcell edge, for first_routes_map.py to compare.  The
# database is not written back.

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(FIRST_ROUTES_DB)
source $::env(RC_FILE)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set layers {}
for {set level [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]} \
    {$level <= [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {incr level} {
  lappend layers [$tech findRoutingLayer $level]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc adjust {scale} {
  foreach setting $::env(ROUTE_ADJUSTMENT) {
    lassign [split $setting :] layer share
    set_global_routing_layer_adjustment $layer [expr {$share * $scale}]
  }
}

# Capacity and use of every gcell edge, one line a gcell and layer
proc write_grid {file} {
  set grid [$::block getGCellGrid]
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  set channel [open $file w]
  foreach layer $::layers {
    set name [$layer getName]
    set direction [string index [$layer getDirection] 0]
    for {set x 0} {$x < $columns} {incr x} {
      for {set y 0} {$y < $rows} {incr y} {
        puts $channel "$name $direction $x $y [$grid getCapacity $layer $x $y] [$grid getUsage $layer $x $y]"
      }
    }
  }
  close $channel
}

# ---------------------------------------------------------------------------
# The router's own count
# ---------------------------------------------------------------------------

adjust 1
global_route -congestion_iterations 0 -allow_congestion -verbose

# The same with the adjustment of one layer taken off in turn, and of all
foreach setting $::env(ROUTE_ADJUSTMENT) {
  set layer [lindex [split $setting :] 0]
  puts "RELIEF $layer"
  set_global_routing_layer_adjustment $layer 0
  global_route -congestion_iterations 0 -allow_congestion -verbose
  adjust 1
}
puts "RELIEF every layer"
adjust 0
global_route -congestion_iterations 0 -allow_congestion -verbose
adjust 1

# ---------------------------------------------------------------------------
# Free tracks
# ---------------------------------------------------------------------------

# With every net left unrouted, the use of a gcell edge is what blockages
# and adjustments take.
set out $::env(FIRST_ROUTES_DIR)
global_route -skip_large_fanout_nets 0 -congestion_iterations 0 -allow_congestion
write_grid $out/free.txt

adjust 0
global_route -skip_large_fanout_nets 0 -congestion_iterations 0 -allow_congestion
write_grid $out/free_raw.txt
adjust 1

# ---------------------------------------------------------------------------
# Shortest routes
# ---------------------------------------------------------------------------

# Unlimited capacity leaves every net on its shortest route and puts nearly
# all of it on the two lowest layers, so only the sum over the layers of a
# direction is compared with the free tracks.
global_route -skip_large_fanout_nets 1000000000 -infinite_cap -allow_congestion
write_grid $out/demand.txt
write_global_route_segments $out/segments.txt

# ---------------------------------------------------------------------------
# Nets, macros and outline
# ---------------------------------------------------------------------------

set channel [open $out/terminals.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set terminals {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend terminals [format "%s/%s:%s:%s:%s" [$inst getName] [[$iterm getMTerm] getName] \
      [[$inst getMaster] getName] [[$inst getMaster] getType] [string index [$iterm getIoType] 0]]
  }
  puts $channel "[$net getName] [join $terminals " "]"
}
close $channel

set dbu [$block getDbUnitsPerMicron]
set channel [open $out/outline.txt w]
set die [$block getDieArea]
puts $channel [format "DIE %.3f %.3f" [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set grid [$block getGCellGrid]
set pitch [lindex [$grid getGridX] 1]
puts $channel [format "GCELL %.3f %d" [expr {$pitch / double($dbu)}] $pitch]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    puts $channel [format "MACRO %s %.3f %.3f %.3f %.3f" [$inst getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
close $channel

# ---------------------------------------------------------------------------
# The router's count for the macro nets alone
# ---------------------------------------------------------------------------

# Routes of other nets stay in place under set_nets_to_route, so they are
# cleared first.  Each call adds to the list, so the self-test's macro nets
# are routed first and then every net at a macro pin.
proc macro_nets {pattern} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"
          && [string match $pattern [[$iterm getMTerm] getName]]} {
        lappend nets [$net getName]
        break
      }
    }
  }
  return $nets
}

global_route -skip_large_fanout_nets 0 -congestion_iterations 0 -allow_congestion

set bist [macro_nets *BIST*]
puts "SUBSET BIST nets at the macros: [llength $bist]"
set_nets_to_route $bist
global_route -skip_large_fanout_nets 1000000000 -congestion_iterations 0 -allow_congestion -verbose

set macro [macro_nets *]
puts "SUBSET every net at a macro pin: [llength $macro]"
set_nets_to_route $macro
global_route -skip_large_fanout_nets 1000000000 -congestion_iterations 0 -allow_congestion -verbose
