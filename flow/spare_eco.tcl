# ---------------------------------------------------------------------------
# spare_eco.tcl   functional change by rewiring spare cells
# ---------------------------------------------------------------------------

set source  $::env(SPARE_SOURCE)
set results $::env(SPARE_ECO_DIR)
set reports $::env(SPARE_REPORTS)
set change  $::env(SPARE_CHANGE)
set edits   $::env(SPARE_EDITS)
set plan_only [expr {[info exists ::env(SPARE_PLAN_ONLY)] && $::env(SPARE_PLAN_ONLY)}]

proc fail {message} {
  puts "spare_eco: $message"
  error "spare_eco: $message"
}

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
read_db $source
source $::env(RC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $results $reports

# ---------------------------------------------------------------------------
# Modes and parasitics
# ---------------------------------------------------------------------------

# Both modes of the consumer constraints are timed at both corners, as in
# the route. Commands that name no scene time func.
proc read_modes {} {
  foreach mode {func shift} {
    set_mode $mode
    set ::SIGNOFF_MODE $mode
    read_sdc $::env(SPARE_SDC)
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

# The same extraction as the automotive ECO: the kit's rules, with the
# capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one,
# as sign-off derives its maximum and minimum RC. Case analysis is lifted
# first, because nets held constant get no parasitics.
proc annotate {label} {
  unset_case_analysis [get_ports {test_mode scan_en}]
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $::env(SPARE_ECO_DIR)/parasitics/${label}_nominal.spef
  file mkdir [file dirname $nominal]
  write_spef $nominal
  set stream [open $nominal]
  set text [read $stream]
  close $stream
  file delete $nominal
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set spef $::env(SPARE_ECO_DIR)/parasitics/${label}_$corner.spef
    set stream [open $spef w]
    puts -nonewline $stream [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $stream
    read_spef -corner $corner $spef
    read_spef -corner shift_$corner $spef
  }
  read_modes
}

proc timing_report {label} {
  set file $::env(SPARE_REPORTS)/spare_timing_$label.rpt
  set out [open $file w]
  foreach scene $::scenes {
    puts $out [format "%-7s %-11s setup WNS %7.3f ns  hold WNS %7.3f ns" $label $scene \
                 [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  close $out
  unset_case_analysis [get_ports {test_mode scan_en}]
  set fanouts [sta::max_fanout_violation_count]
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 >> $file
  read_modes
  foreach line [split [exec cat $file] \n] {
    if {[string match "$label *" $line]} {
      puts "spare_eco: $line"
    }
  }
  return $fanouts
}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Types and masters of the spare cells of release 1.1. Each is placed as
# spare_<island>_<type>_<k>, with every input on a tie net spare_*_tie_*,
# its outputs open, and a flop's clock on a leaf of its domain's tree.
set spare_masters {
  inv   sg13g2_inv_2
  buf   sg13g2_buf_2
  nand2 sg13g2_nand2_1
  nor2  sg13g2_nor2_1
  aoi21 sg13g2_a21oi_1
  oai21 sg13g2_o21ai_1
  xor2  sg13g2_xor2_1
  mux2  sg13g2_mux2_1
  flop  sg13g2_sdfrbp_1
  tiehi sg13g2_tiehi
}

# A flop keeps its clock leaf and stays off the scan chains, so these pins
# are never edited.
set flop_kept_pins {CLK SCD SCE}

proc signal_iterms {inst direction} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc net_name {net} {
  if {$net eq "NULL"} {
    return "(open)"
  }
  return [$net getName]
}

# The slow and fast libraries both hold every master, and either serves.
proc lib_cell {master} {
  lindex [get_lib_cells [$master getName]] 0
}

# The port that a clock net comes from through buffers and an even count of
# inverters, or "" if a gate or another cell lies between.
proc clock_root {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {$inversions % 2 ? "" : [$bterm getName]}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [lib_cell [$driver getMaster]]
    if {[get_property $cell is_inverter]} {
      incr inversions
    } elseif {![get_property $cell is_buffer]} {
      return ""
    }
    set net [[lindex [signal_iterms $driver in] 0] getNet]
  }
  return ""
}

set free [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} $name -> island type k]} {
    continue
  }
  incr spare_count
  set master [[$inst getMaster] getName]
  if {$type eq "tielo"} {
    continue
  }
  if {![dict exists $spare_masters $type] || [dict get $spare_masters $type] ne $master} {
    fail "$name is a $master, which is not the master of a spare $type"
  }
  set unused 1
  foreach iterm [signal_iterms $inst in] {
    set pin [[$iterm getMTerm] getName]
    if {$type eq "flop" && $pin eq "CLK"} {
      continue
    }
    if {![string match spare_*_tie_* [net_name [$iterm getNet]]]} {
      set unused 0
    }
  }
  foreach iterm [signal_iterms $inst out] {
    if {[$iterm getNet] ne "NULL"} {
      set unused 0
    }
  }
  if {!$unused} {
    continue
  }
  set domain ""
  if {$type eq "flop"} {
    set domain [clock_root [[$inst findITerm CLK] getNet]]
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend free $type [list $name $island $k $domain $x $y]
}
set free_count [tcl::mathop::+ 0 {*}[lmap type [dict keys $free] {llength [dict get $free $type]}]]
puts "spare_eco: $spare_count spare cells in the database, $free_count of them free"

# ---------------------------------------------------------------------------
# Edit statements
# ---------------------------------------------------------------------------

# One statement a line, and # starts a comment:
#   spare LOCAL TYPE [DOMAIN]   take a free spare of a type (a flop names its clock)
#   connect LOCAL/PIN NET       put a pin of that spare on a net
#   move INSTANCE/PIN new:NAME  move an input pin of the routed netlist to a new net
# A NET is pin:INSTANCE/PIN (the net on that pin as routed), tree:INSTANCE/PIN
# (the net of the buffer tree that drives that pin, such as a reset, which
# is nearest to the spare cell and below the fanout limit), port:NAME (an
# input port's net behind its buffer), net:NAME, or new:NAME. An instance
# name may hold * as its only wildcard.
set locals [dict create]
set connects {}
set moves {}
set stream [open $edits]
set number 0
foreach line [split [read $stream] \n] {
  incr number
  set where "$edits line $number"
  set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
  if {![llength $words]} {
    continue
  }
  set verb [lindex $words 0]
  switch -- $verb {
    spare {
      if {[llength $words] ni {3 4}} {
        fail "$where: 'spare LOCAL TYPE \[DOMAIN\]' expected"
      }
      lassign $words - local type domain
      if {![dict exists $spare_masters $type]} {
        fail "$where: no spare type '$type' (types: [dict keys $spare_masters])"
      }
      if {[dict exists $locals $local]} {
        fail "$where: spare '$local' is named twice"
      }
      if {($type eq "flop") != ($domain ne "")} {
        fail "$where: a flop, and only a flop, names its clock domain"
      }
      dict set locals $local [list $type $domain]
    }
    connect -
    move {
      if {[llength $words] != 3} {
        fail "$where: '$verb OWNER/PIN NET' expected"
      }
      lassign $words - target reference
      if {![regexp {^(.+)/([^/]+)$} $target -> owner pin]} {
        fail "$where: '$target' is not OWNER/PIN"
      }
      if {![regexp {^(pin|tree|port|net|new):(.+)$} $reference -> kind name]} {
        fail "$where: '$reference' is not pin:, tree:, port:, net: or new:"
      }
      if {$verb eq "connect"} {
        lappend connects [list $owner $pin $kind $name $where]
      } else {
        if {$kind ne "new"} {
          fail "$where: a pin of the routed netlist moves only to a new net"
        }
        lappend moves [list $owner $pin $kind $name $where]
      }
    }
    default {
      fail "$where: unknown statement '$verb'"
    }
  }
}
close $stream
if {![dict size $locals]} {
  fail "$edits names no spare cell"
}

proc find_master {name} {
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster $name]
    if {$master ne "NULL"} {
      return $master
    }
  }
  fail "no master $name in the libraries"
}

# Pins of each spare cell and their directions
set drivers [dict create]
set loads [dict create]
set named [dict create]
foreach connect $connects {
  lassign $connect local pin kind name where
  if {![dict exists $locals $local]} {
    fail "$where: no spare '$local' is taken"
  }
  set type [lindex [dict get $locals $local] 0]
  set mterm [[find_master [dict get $spare_masters $type]] findMTerm $pin]
  if {$mterm eq "NULL" || [$mterm getSigType] in {POWER GROUND}} {
    fail "$where: a $type has no signal pin $pin"
  }
  if {$type eq "flop" && $pin in $flop_kept_pins} {
    fail "$where: a spare flop keeps its $pin"
  }
  if {[dict exists $named $local/$pin]} {
    fail "$where: $local/$pin is connected twice"
  }
  dict set named $local/$pin [list [$mterm getIoType] $kind $name]
  if {[$mterm getIoType] eq "OUTPUT"} {
    if {$kind ne "new"} {
      fail "$where: output $local/$pin may drive only a new net"
    }
    if {[dict exists $drivers $name]} {
      fail "$where: new:$name has a driver already"
    }
    dict set drivers $name $local/$pin
  } elseif {$kind eq "new"} {
    dict lappend loads $name $local/$pin
  }
}
foreach move $moves {
  lassign $move owner pin kind name where
  dict lappend loads $name $owner/$pin
}

# Every input of a taken cell is wired, every output drives, and every new
# net has exactly one driver and some load.
dict for {local entry} $locals {
  set type [lindex $entry 0]
  set drives 0
  foreach mterm [[find_master [dict get $spare_masters $type]] getMTerms] {
    set pin [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND} || ($type eq "flop" && $pin in $flop_kept_pins)} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT" && ![dict exists $named $local/$pin]} {
      fail "$edits: input $local/$pin is not connected"
    }
    if {[$mterm getIoType] eq "OUTPUT" && [dict exists $named $local/$pin]} {
      incr drives
    }
  }
  if {!$drives} {
    fail "$edits: spare '$local' drives nothing"
  }
}
foreach name [lsort -unique [concat [dict keys $drivers] [dict keys $loads]]] {
  if {![dict exists $drivers $name]} {
    fail "$edits: new:$name has no driver"
  }
  if {![dict exists $loads $name]} {
    fail "$edits: new:$name has no load"
  }
}

# ---------------------------------------------------------------------------
# Nets of the routed netlist
# ---------------------------------------------------------------------------

# Only * is a wildcard in an instance name; brackets and dots are literal.
# The database escapes the brackets of bus bits, which are matched without
# their escapes.
proc find_instance {block pattern where} {
  set inst [$block findInst $pattern]
  if {$inst ne "NULL"} {
    return $inst
  }
  set expression "^[string map {\\* .*} [regsub -all {[][\\.^$+?(){}|*]} $pattern {\\&}]]\$"
  set found {}
  foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[regexp -- $expression $plain] && ![string match spare_* $plain]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "$where: '$pattern' matches [llength $found] instances, not one"
  }
  return [lindex $found 0]
}

proc find_iterm {block target where} {
  regexp {^(.+)/([^/]+)$} $target -> pattern pin
  set inst [find_instance $block $pattern $where]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "$where: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc place_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [place_of $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
  }
  return {}
}

# Each reference to an existing net is resolved once, on the netlist as
# routed, together with the place of the net's driver, from which the new
# wire will run. A pin on a tree gives no place, because its net is chosen
# near the spare cell later.
proc resolve {block kind name where} {
  switch -- $kind {
    pin -
    tree {
      set iterm [find_iterm $block $name $where]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fail "$where: $name is not connected"
      }
      if {$kind eq "tree"} {
        return [list $net {}]
      }
      set place [driver_place $net]
      return [list $net [expr {[llength $place] ? $place : [place_of $iterm]}]]
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
        fail "$where: no input port $name"
      }
      set net [$bterm getNet]
      set sinks [$net getITerms]
      if {[llength $sinks] == 1} {
        set buffer [[lindex $sinks 0] getInst]
        if {[get_property [lib_cell [$buffer getMaster]] is_buffer]} {
          set net [[lindex [signal_iterms $buffer out] 0] getNet]
        }
      }
      return [list $net [driver_place $net]]
    }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        fail "$where: no net $name"
      }
      return [list $net [driver_place $net]]
    }
  }
}

set anchors [dict create]
set existing [dict create]
foreach connect $connects {
  lassign $connect local pin kind name where
  if {$kind eq "new"} {
    continue
  }
  lassign [resolve $block $kind $name $where] net place
  dict set existing $local/$pin $net
  if {[llength $place]} {
    dict lappend anchors $local $place
  }
}
set moved [dict create]
foreach move $moves {
  lassign $move target pin kind name where
  set iterm [find_iterm $block $target/$pin $where]
  if {[string match spare_* [[$iterm getInst] getName]]} {
    fail "$where: spare cells are wired by connect, not moved"
  }
  if {![$iterm isInputSignal]} {
    fail "$where: only input pins move"
  }
  dict set moved $iterm $name
  set place [place_of $iterm]
  lassign [split [dict get $drivers $name] /] local
  dict lappend anchors $local $place
}

set all_places [concat {*}[dict values $anchors]]
if {![llength $all_places]} {
  fail "$edits: the edits touch no existing net"
}
proc centre {places} {
  set x 0.0
  set y 0.0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  return [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
}

# ---------------------------------------------------------------------------
# Choice of spare cells
# ---------------------------------------------------------------------------

# Of the islands that have every type free, the one with the least sum of
# distances to the places of the change gives all cells, the lowest numbers
# first, so that the new wires stay short. Without such an island each cell
# is the free one of its type with the least sum to its own places. Ties go
# to the lower island and number, so the choice repeats.
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc spread {point places} {
  set sum 0.0
  foreach place $places {
    set sum [expr {$sum + [distance $point $place]}]
  }
  return $sum
}

set islands [dict create]
dict for {type cells} $free {
  foreach cell $cells {
    lassign $cell name island k domain x y
    dict lappend islands $island [list $type $name $k $domain $x $y]
  }
}

proc pick_in_island {cells locals} {
  set taken [dict create]
  set used {}
  dict for {local entry} $locals {
    lassign $entry type domain
    set choice ""
    foreach cell [lsort -integer -index 2 $cells] {
      lassign $cell cell_type name k cell_domain
      if {$cell_type eq $type && $cell_domain eq $domain && $name ni $used} {
        set choice $name
        break
      }
    }
    if {$choice eq ""} {
      return {}
    }
    lappend used $choice
    dict set taken $local $choice
  }
  return $taken
}

set best ""
foreach island [lsort [dict keys $islands]] {
  set cells [dict get $islands $island]
  set taken [pick_in_island $cells $locals]
  if {![dict size $taken]} {
    continue
  }
  set gap [spread [centre [lmap cell $cells {lrange $cell 4 5}]] $all_places]
  if {$best eq "" || $gap < [lindex $best 0]} {
    set best [list $gap $island $taken]
  }
}

set chosen [dict create]
if {$best ne ""} {
  lassign $best gap island chosen
  puts [format "spare_eco: island %s, %.1f um in all from the %d places of the change" \
          $island $gap [llength $all_places]]
} else {
  puts "spare_eco: no island has every type free, so each cell is the nearest free one"
  set used {}
  dict for {local entry} $locals {
    lassign $entry type domain
    set places [expr {[dict exists $anchors $local] ? [dict get $anchors $local] : $all_places}]
    set candidates {}
    if {[dict exists $free $type]} {
      foreach cell [dict get $free $type] {
        lassign $cell name island k cell_domain x y
        if {$cell_domain eq $domain && $name ni $used} {
          lappend candidates [list [spread [list $x $y] $places] $name]
        }
      }
    }
    if {![llength $candidates]} {
      fail "no free spare $type [expr {$domain ne {} ? "on $domain" : {}}] is left for '$local'"
    }
    set name [lindex [lsort -real -index 0 [lsort -index 1 $candidates]] 0 1]
    lappend used $name
    dict set chosen $local $name
  }
}

set choice_report [open $reports/spare_choice.txt w]
puts $choice_report [format "%-14s %-6s %-6s %-22s %10s %10s" local type domain instance x_um y_um]
dict for {local name} $chosen {
  lassign [dict get $locals $local] type domain
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set line [format "%-14s %-6s %-6s %-22s %10.2f %10.2f" $local $type [expr {$domain eq "" ? "-" : $domain}] \
              $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  puts $choice_report $line
  puts "spare_eco: $line"
}
close $choice_report

# ---------------------------------------------------------------------------
# Nets of buffer trees
# ---------------------------------------------------------------------------

# Every net of the buffer tree that drives a net, from its root down
proc tree_nets {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![get_property [lib_cell [$driver getMaster]] is_buffer]} {
      break
    }
    set net [[lindex [signal_iterms $driver in] 0] getNet]
  }
  set nets {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [get_property [lib_cell [$inst getMaster]] is_buffer]} {
        set output [[lindex [signal_iterms $inst out] 0] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $nets
}

# A pin on a tree goes on the net of that tree whose driver is nearest to
# the spare cell and that has a load free under the fanout limit.
foreach connect $connects {
  lassign $connect local pin kind name where
  if {$kind ne "tree"} {
    continue
  }
  set target [place_of [[$block findInst [dict get $chosen $local]] findITerm $pin]]
  set candidates {}
  foreach net [tree_nets [dict get $existing $local/$pin]] {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set driver_pin [get_pins -quiet [string map {[ \\[ ] \\]} \
                      [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
    if {$driver_pin eq "" || $loads + 1 > [sta::max_fanout_check_limit $driver_pin max]} {
      continue
    }
    lappend candidates [list [distance $target [place_of $driver]] [$net getName] $net $loads]
  }
  if {![llength $candidates]} {
    fail "$where: no net of the tree of $name has a load free"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $candidates]] 0] gap net_name net loads
  dict set existing $local/$pin $net
  puts [format "spare_eco: %s/%s on %s of the tree of %s, %d loads before, driver %.1f um away" \
          $local $pin $net_name $name $loads $gap]
}

if {$plan_only} {
  puts "spare_eco: plan only, the database is not changed"
  exit
}

annotate source
set fanouts_before [timing_report source]

# ---------------------------------------------------------------------------
# State before the edits
# ---------------------------------------------------------------------------

set cells_before [dict create]
set pins_before [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set cells_before $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
                                 [$inst getPlacementStatus]]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set pins_before $name/[[$iterm getMTerm] getName] [net_name [$iterm getNet]]
    }
  }
}

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach setting $::env(ROUTE_ADJUSTMENT) {
  lassign [split $setting :] layer share
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

set new_nets [dict create]
foreach name [lsort [dict keys $drivers]] {
  set full ${change}_$name
  if {[$block findNet $full] ne "NULL"} {
    fail "net $full is in the database already"
  }
  set net [odb::dbNet_create $block $full]
  $net setSigType SIGNAL
  dict set new_nets $name $net
}

# Spare gates and tie cells are dont_touch, which also bars their
# connections. It is lifted for each edit and put back after it.
set touched {}
set expected [dict create]
set log [open $reports/spare_edits.txt w]
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::touched $old
  }
  $iterm connect $net
  lappend ::touched $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  set pin [$inst getName]/[[$iterm getMTerm] getName]
  dict set ::expected $pin [$net getName]
  puts $::log [format "%-32s %-28s -> %s" $pin [net_name $old] [$net getName]]
}

foreach connect $connects {
  lassign $connect local pin kind name
  set iterm [[$block findInst [dict get $chosen $local]] findITerm $pin]
  if {$kind eq "new"} {
    rewire $iterm [dict get $new_nets $name]
  } else {
    rewire $iterm [dict get $existing $local/$pin]
  }
}
dict for {iterm name} $moved {
  rewire $iterm [dict get $new_nets $name]
}
close $log

# The wires of every net that gained or lost a pin are removed, and the
# router draws them anew.
set touched [lsort -unique $touched]
set wires 0
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
puts "spare_eco: [llength $touched] nets touched, [dict size $new_nets] of them new, wires of $wires removed"

global_route -end_incremental -congestion_report_file $reports/spare_grt_congestion.rpt

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

set drc_report $reports/spare_route_drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_time_limit $::env(ROUTE_TIME_LIMIT) \
  -verbose 1 {*}$::env(SPARE_ROUTE_OPTIONS)

set out [open $reports/spare_nets.txt w]
puts $out [format "%-28s %5s %10s" net pins wire_um]
foreach net $touched {
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double($dbu)}]
  puts $out [format "%-28s %5d %10.1f" [$net getName] [llength [$net getITerms]] $length]
}
close $out

set router_violations 0
if {[file exists $drc_report]} {
  set router_violations [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
}
set antennas [check_antennas -report_file $reports/spare_route_antenna.rpt]
set opens [{*}$::env(SPARE_WIRING_CHECK)]
puts "spare_eco: $router_violations router violations, $antennas antenna violations, $opens wiring faults"

# ---------------------------------------------------------------------------
# Rewiring only
# ---------------------------------------------------------------------------

# Every cell keeps its master, place, orientation and state, fill included,
# and no cell comes or goes. Only the pins edited above change nets.
set cell_faults {}
set pin_faults {}
set names_after [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set names_after $name 1
  if {![dict exists $cells_before $name]} {
    lappend cell_faults "$name added"
    continue
  }
  lassign [dict get $cells_before $name] master location orient status
  if {$master ne [[$inst getMaster] getName]} {
    lappend cell_faults "$name resized"
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient] || $status ne [$inst getPlacementStatus]} {
    lappend cell_faults "$name moved"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin $name/[[$iterm getMTerm] getName]
    set net [net_name [$iterm getNet]]
    set want [expr {[dict exists $expected $pin] ? [dict get $expected $pin] : [dict get $pins_before $pin]}]
    if {$net ne $want} {
      lappend pin_faults "$pin on $net, not $want"
    }
  }
}
foreach name [dict keys $cells_before] {
  if {![dict exists $names_after $name]} {
    lappend cell_faults "$name removed"
  }
}
puts "spare_eco: [llength $cell_faults] cells added, removed, moved or resized, [llength $pin_faults] pins rewired beyond the edits"
foreach fault [lrange [concat $cell_faults $pin_faults] 0 19] {
  puts "spare_eco:   $fault"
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
set fanouts_after [timing_report eco]

# Paths through every driven output of the cells taken, setup and hold at
# both corners, each into a report of its own and its worst slack
set through {}
dict for {local name} $chosen {
  foreach iterm [signal_iterms [$block findInst $name] out] {
    if {[$iterm getNet] ne "NULL"} {
      lappend through [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
}
set through_worst {}
foreach {delay check} {max setup min hold} {
  foreach corner {slow fast} {
    set paths $reports/spare_paths_${check}_$corner.rpt
    set out [open $paths w]
    close $out
    foreach pin $through {
      report_checks -path_delay $delay -through $pin -corner $corner -digits 3 >> $paths
    }
    set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \(} [exec cat $paths]]
    set values [lmap {line value} $slacks {set value}]
    if {![llength $values]} {
      fail "no path through the new cells in $paths"
    }
    lappend through_worst [format "%s %s %+.3f" $check $corner [tcl::mathfunc::min {*}$values]]
  }
}
puts "spare_eco: worst slack through the new cells, ns: [join $through_worst {, }]"

set setup_wns [tcl::mathfunc::min {*}[lmap scene $scenes {worst_slack -max -scene $scene}]]
set hold_wns  [tcl::mathfunc::min {*}[lmap scene $scenes {worst_slack -min -scene $scene}]]
puts [format "spare_eco: setup WNS %.3f ns, hold WNS %.3f ns over both modes and corners, fanout violations %d before and %d after" \
        $setup_wns $hold_wns $fanouts_before $fanouts_after]

# The database is kept only for a clean result, so that make redoes the
# stage otherwise.
set faults {}
if {[llength $cell_faults] || [llength $pin_faults]} {
  lappend faults "[llength $cell_faults] cell and [llength $pin_faults] pin changes beyond the edits"
}
if {$router_violations > 0 || $antennas > 0 || $opens > 0} {
  lappend faults "$router_violations router violations, $antennas antenna violations and $opens wiring faults remain"
}
if {$fanouts_after > $fanouts_before} {
  lappend faults "fanout violations rose from $fanouts_before to $fanouts_after"
}
if {$setup_wns < 0} {
  lappend faults "setup WNS is [format %.3f $setup_wns] ns"
}
if {$hold_wns < 0} {
  lappend faults "hold WNS is [format %.3f $hold_wns] ns"
}
if {[llength $faults]} {
  file delete $results/6_final.odb.new
  fail [join $faults {; }]
}
file rename -force $results/6_final.odb.new $results/6_final.odb
puts "spare_eco: $results/6_final.odb written"
