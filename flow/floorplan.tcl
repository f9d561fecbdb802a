# ---------------------------------------------------------------------------
# floorplan.tcl   outline, macro strips, pins, scan flops and grid
# ---------------------------------------------------------------------------

set results $::env(PNR_DIR)
set reports $::env(PNR_REPORTS)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# Every name in the constraints must match: the timer only warns of a name
# that matches nothing, and the constraint is then silently lost.
set sdc_log $reports/1_sdc_read.log
log_begin $sdc_log
read_sdc $::env(SDC_FILE)
log_end
set sdc_faults [regexp -all -line {^\[(WARNING|ERROR) STA-[0-9]+\].*$} [exec cat $sdc_log]]
if {$sdc_faults > 0} {
  puts [exec grep -E {^\[(WARNING|ERROR) STA-} $sdc_log]
  error "the constraints hold $sdc_faults lines that the timer did not take"
}

# ---------------------------------------------------------------------------
# Outline and macros
# ---------------------------------------------------------------------------

proc place_strip_macro {role master x y orient} {
  set matches {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq $master
        && ($name eq $role || [string match "${role}.*" $name] || [string match "${role}/*" $name])} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "[llength $matches] instances of $master match $role"
  }
  set inst [lindex $matches 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set ::strip_macros($role) $inst
}

set ::edge_pins {}
proc place_edge_pin {edge name position} {
  lappend ::edge_pins [list $edge $name $position]
}

source $::env(FLOORPLAN_PLAN)

# ---------------------------------------------------------------------------
# Tracks
# ---------------------------------------------------------------------------

# Tracks on Metal1 to Metal5 follow the cell grid, 0.48 um columns and 0.42
# um lines from the die corner, on which the core corner sits.  The flow
# platform's track file has the two pitches the other way round.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set pin_length 1.0
set pin_width 0.2
set inset [expr {$pin_length / 2}]
foreach pin $::edge_pins {
  lassign $pin edge name position
  switch $edge {
    west {
      place_pin -pin_name $name -layer Metal3 -location [list $inset $position] \
        -pin_size [list $pin_length $pin_width]
    }
    east {
      place_pin -pin_name $name -layer Metal3 -location [list [expr {$die_width - $inset}] $position] \
        -pin_size [list $pin_length $pin_width]
    }
    north {
      place_pin -pin_name $name -layer Metal4 -location [list $position [expr {$die_height - $inset}]] \
        -pin_size [list $pin_width $pin_length]
    }
  }
}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a place: $unplaced"
}

# ---------------------------------------------------------------------------
# Macro legality
# ---------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
if {[llength $macros] != [array size ::strip_macros]} {
  error "[llength $macros] macros in the design, [array size ::strip_macros] placed in strips"
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    error "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set south [expr {$centre_y < ([$core yMin] + [$core yMax]) / 2}]
  set wanted [expr {$south ? "MX" : "R0"}]
  if {[$inst getOrient] ne $wanted} {
    error "macro $name is [$inst getOrient], its strip needs $wanted"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$next xMin] < [$box xMax] && [$box xMin] < [$next xMax]
        && [$next yMin] < [$box yMax] && [$box yMin] < [$next yMax]} {
      error "macros $name and [$other getName] overlap"
    }
  }
}

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

cut_rows -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)

# Hold buffers for the macro inputs must land near the pins, so the rows in
# front of each strip are kept at half density.
set depth [expr {round(($::env(MACRO_HALO_Y) + $::env(HOLD_ROOM_DEPTH)) * $dbu)}]
set halo [expr {round($::env(MACRO_HALO_Y) * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set y0 [expr {[$box yMax] + $halo}]
    set y1 [expr {[$box yMax] + $depth}]
  } else {
    set y0 [expr {[$box yMin] - $depth}]
    set y1 [expr {[$box yMin] - $halo}]
  }
  create_blockage -region [list [expr {[$box xMin] / double($dbu)}] [expr {$y0 / double($dbu)}] \
                               [expr {[$box xMax] / double($dbu)}] [expr {$y1 / double($dbu)}]] \
    -max_density $::env(HOLD_ROOM_DENSITY)
}

# ---------------------------------------------------------------------------
# Scan flops and grid
# ---------------------------------------------------------------------------

source flow/scan_swap.tcl
source flow/pdn.tcl

# ---------------------------------------------------------------------------
# Supply check
# ---------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  error "$open_supplies supply pins are not connected"
}
check_power_grid -net VDD -floorplanning -error_file $reports/1_grid_vdd.rpt
check_power_grid -net VSS -floorplanning -error_file $reports/1_grid_vss.rpt

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

report_design_area
write_db $results/1_floorplan.odb.new
write_def $results/1_floorplan.def
file rename -force $results/1_floorplan.odb.new $results/1_floorplan.odb
