# ---------------------------------------------------------------------------
# spares.tcl   spare cell islands for metal-only fixes
# ---------------------------------------------------------------------------

# Sourced by place.tcl after the first placement and the scan chains, so that
# unit locations are known and the spare flops stay off the chains.  Every
# island is fixed before the timing-driven placement, which then places the
# logic around it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech_db [ord::get_db]

# ---------------------------------------------------------------------------
# Island contents
# ---------------------------------------------------------------------------

# Two rows of cells with one free site between neighbours, so that every pin
# stays reachable when the island is wired up later.  A tie cell drives at
# most SPARE_TIE_LOADS inputs, the library's fanout limit.
set island_rows {
  {flop tielo mux2 xor2 tielo}
  {inv inv buf nand2 nand2 tielo nor2 nor2 aoi21 oai21 tielo tiehi}
}
array set spare_master {
  inv   sg13g2_inv_2
  buf   sg13g2_buf_2
  nand2 sg13g2_nand2_1
  nor2  sg13g2_nor2_1
  aoi21 sg13g2_a21oi_1
  oai21 sg13g2_o21ai_1
  xor2  sg13g2_xor2_1
  mux2  sg13g2_mux2_1
  flop  sg13g2_sdfrbp_1
  tielo sg13g2_tielo
  tiehi sg13g2_tiehi
}
set tie_loads $::env(SPARE_TIE_LOADS)
set gap_sites 1

proc spare_master_of {type} {
  set master [[ord::get_db] findMaster $::spare_master($type)]
  if {$master eq "NULL"} {
    error "spares: no master $::spare_master($type) for $type"
  }
  return $master
}

set island_width 0
foreach row $island_rows {
  set width 0
  foreach type $row {
    set width [expr {$width + [[spare_master_of $type] getWidth]}]
  }
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set width [expr {$width + [llength $row] * $gap_sites * $site}]
  set island_width [expr {max($island_width, $width)}]
}
set site_width $site
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set island_height [expr {[llength $island_rows] * $row_height}]

# ---------------------------------------------------------------------------
# Free area
# ---------------------------------------------------------------------------

# Islands stay out of the channels along the SRAM strips, which the memory
# buses and their hold cells fill, and off the core edge.
set keepout [expr {round($::env(SPARE_KEEPOUT) * $dbu)}]
set edge [expr {round($::env(SPARE_EDGE) * $dbu)}]
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
                           [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
  }
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# The rows holding an island whose lower left corner is near (x, y), or an
# empty list where two whole rows are not free there.
proc island_rows_at {x y} {
  global block island_width island_height row_height site_width core edge macro_boxes
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > $y || [$box yMax] <= $y} {
      continue
    }
    lassign [$row getOrigin] row_x row_y
    set sites [expr {int(ceil(double($x - $row_x) / $site_width))}]
    set left [expr {$row_x + max(0, $sites) * $site_width}]
    set right [expr {$left + $island_width}]
    if {$right > [$box xMax]} {
      continue
    }
    set best [list $row $left $row_y]
    break
  }
  if {$best eq ""} {
    return {}
  }
  lassign $best first left bottom
  set top [expr {$bottom + $island_height}]
  set area [list $left $bottom [expr {$left + $island_width}] $top]
  if {$left < [$core xMin] + $edge || [lindex $area 2] > [$core xMax] - $edge
      || $bottom < [$core yMin] + $edge || $top > [$core yMax] - $edge} {
    return {}
  }
  foreach box $macro_boxes {
    if {[boxes_overlap $area $box]} {
      return {}
    }
  }
  set rows [list $first]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $bottom + $row_height && [$box xMin] <= $left
        && [$box xMax] >= [lindex $area 2]} {
      lappend rows $row
      break
    }
  }
  if {[llength $rows] != 2} {
    return {}
  }
  return [list $left $bottom $rows]
}

# ---------------------------------------------------------------------------
# Unit centres and density
# ---------------------------------------------------------------------------

set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    lassign [$inst getLocation] x y
    lappend cells [list [$inst getName] $x $y]
  }
}

proc unit_centre {unit} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach cell $::cells {
    lassign $cell name x y
    if {[string match "$unit.*" $name]} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "spares: unit $unit has no cells"
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

proc cells_near {x y radius} {
  set count 0
  set radius2 [expr {double($radius) * $radius}]
  foreach cell $::cells {
    lassign $cell name cell_x cell_y
    set dx [expr {double($cell_x - $x)}]
    set dy [expr {double($cell_y - $y)}]
    if {$dx * $dx + $dy * $dy <= $radius2} {
      incr count
    }
  }
  return $count
}

# ---------------------------------------------------------------------------
# Island sites
# ---------------------------------------------------------------------------

set spacing [expr {round($::env(SPARE_SPACING) * $dbu)}]
set islands {}

proc far_from_islands {x y} {
  foreach island $::islands {
    lassign $island island_x island_y
    if {hypot($island_x - $x, $island_y - $y) < $::spacing} {
      return 0
    }
  }
  return 1
}

# Tries a centre and then steps around it until a free place is found.
proc add_island {x y origin} {
  global dbu island_width island_height
  set step [expr {round($::env(SPARE_STEP) * $dbu)}]
  foreach offset {{0 0} {1 0} {-1 0} {0 1} {0 -1} {1 1} {-1 1} {1 -1} {-1 -1} {2 0} {-2 0} {0 2} {0 -2}} {
    lassign $offset dx dy
    set left [expr {$x + $dx * $step - $island_width / 2}]
    set bottom [expr {$y + $dy * $step - $island_height / 2}]
    set place [island_rows_at $left $bottom]
    if {$place eq ""} {
      continue
    }
    lassign $place left bottom rows
    set centre_x [expr {$left + $island_width / 2}]
    set centre_y [expr {$bottom + $island_height / 2}]
    if {![far_from_islands $centre_x $centre_y]} {
      continue
    }
    lappend ::islands [list $centre_x $centre_y $left $bottom $rows $origin]
    return 1
  }
  return 0
}

# Control units first, several islands each around their centre
foreach unit $::env(SPARE_UNITS) {
  lassign [unit_centre $unit] unit_x unit_y
  set added 0
  set ring [expr {round($::env(SPARE_UNIT_RING) * $dbu)}]
  foreach offset {{0 0} {1 0} {-1 0} {0 1} {0 -1} {1 1} {-1 -1} {1 -1} {-1 1}} {
    if {$added == $::env(SPARE_UNIT_ISLANDS)} {
      break
    }
    lassign $offset dx dy
    incr added [add_island [expr {$unit_x + $dx * $ring}] [expr {$unit_y + $dy * $ring}] $unit]
  }
  if {$added < $::env(SPARE_UNIT_ISLANDS)} {
    error "spares: only $added islands fit around $unit"
  }
}

# Then an even grid over the band between the strips' channels, skipping
# places without logic
set band_low [$core yMin]
set band_high [$core yMax]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  if {$y0 + $y1 < 2 * $core_middle} {
    set band_low [expr {max($band_low, $y1)}]
  } else {
    set band_high [expr {min($band_high, $y0)}]
  }
}
lassign $::env(SPARE_GRID) columns grid_rows
set radius [expr {round($::env(SPARE_DENSITY_RADIUS) * $dbu)}]
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * [$core dx] / double($columns))}]
    set y [expr {round($band_low + ($row + 0.5) * ($band_high - $band_low) / double($grid_rows))}]
    if {[cells_near $x $y $radius] < $::env(SPARE_MIN_CELLS)} {
      continue
    }
    add_island $x $y grid
  }
}

# ---------------------------------------------------------------------------
# Clock domain of each island
# ---------------------------------------------------------------------------

# A spare flop takes the clock of most registers around its island, so that
# a fix on the AHB side gets an hclk flop.
set registers {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  set port [clock_port $net]
  if {$port ne ""} {
    lassign [$inst getLocation] x y
    lappend registers [list $port $x $y]
  }
}

proc island_domain {x y} {
  set nearest [lsort -real -index 0 [lmap register $::registers {
    lassign $register port register_x register_y
    list [expr {hypot($register_x - $x, $register_y - $y)}] $port
  }]]
  array set votes {}
  foreach entry [lrange $nearest 0 [expr {$::env(SPARE_DOMAIN_VOTES) - 1}]] {
    incr votes([lindex $entry 1])
  }
  set best ""
  foreach port [lsort [array names votes]] {
    if {$best eq "" || $votes($port) > $votes($best)} {
      set best $port
    }
  }
  return $best
}

# ---------------------------------------------------------------------------
# Cells and tie nets
# ---------------------------------------------------------------------------

set islands [lsort -integer -index 2 [lsort -integer -index 3 $islands]]
set list_file [open $::env(PNR_REPORTS)/spares.tsv w]
puts $list_file "instance\tmaster\tisland\tdomain\tx_um\ty_um\torient"
set spare_area 0
set spare_count 0
set flop_domains {}

set number 0
foreach island $islands {
  lassign $island centre_x centre_y left bottom rows origin
  set prefix [format "spare_%02d" $number]
  set flop_domain [island_domain $centre_x $centre_y]
  lappend flop_domains $flop_domain
  set clock_net [[$block findBTerm $flop_domain] getNet]
  array unset type_count
  array set type_count {}
  set ties {}
  set inputs {}
  set untouched {}

  foreach types $island_rows row $rows {
    set x $left
    lassign [$row getOrigin] row_x row_y
    foreach type $types {
      if {![info exists type_count($type)]} {
        set type_count($type) 0
      }
      set name "${prefix}_${type}_$type_count($type)"
      incr type_count($type)
      set master [spare_master_of $type]
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $row_y
      $inst setPlacementStatus FIRM
      if {$type eq "tielo"} {
        lappend ties $inst
      }
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        if {$type eq "flop" && [$mterm getName] eq "CLK"} {
          [$inst findITerm CLK] connect $clock_net
        } else {
          lappend inputs [$inst findITerm [$mterm getName]]
        }
      }
      if {$type ne "flop"} {
        lappend untouched $inst
      }
      puts $list_file [format "%s\t%s\t%02d\t%s\t%.2f\t%.2f\t%s" $name [$master getName] $number \
                         [expr {$type eq "flop" ? $flop_domain : "-"}] [expr {double($x) / $dbu}] \
                         [expr {double($row_y) / $dbu}] [$row getOrient]]
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
      incr spare_count
      set x [expr {$x + [$master getWidth] + $gap_sites * $site_width}]
    }
  }

  # Inputs in order, tie_loads to each tie cell
  if {[llength $inputs] > $tie_loads * [llength $ties]} {
    error "spares: $prefix has [llength $inputs] inputs for [llength $ties] tie cells"
  }
  set tie_number 0
  foreach tie $ties {
    set net [odb::dbNet_create $block "${prefix}_tie_$tie_number"]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {$tie_number * $tie_loads}] [expr {($tie_number + 1) * $tie_loads - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    incr tie_number
  }
  foreach inst $untouched {
    $inst setDoNotTouch 1
  }
  incr number
}
close $list_file
global_connect

puts [format "spares: %d islands (%s), %d cells, %.0f um2" [llength $islands] \
        [join [lmap island $islands {lindex $island 5}] " "] $spare_count \
        [expr {$spare_area / $dbu / $dbu}]]
puts "spares: flop domains [join $flop_domains { }]"
