# ---------------------------------------------------------------------------
# mbist_paths.tcl   slack of the self-test paths, one corner
# ---------------------------------------------------------------------------

set database $::env(MBIST_DB)
set corner   $::env(MBIST_CORNER)

foreach lib $::env(MBIST_LIBS) {
  read_liberty $lib
}
read_db $database
# Before the tree, which brings the clock buffers, the clocks are ideal.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set ::clock_tree_built 1
    break
  }
}
read_sdc $::env(SDC_FILE)
source $::env(RC_FILE)
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

# A routed database gets its wires extracted, a globally routed one its
# guides, and a placed one the placement estimate.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  estimate_parasitics -global_routing
  set source "global routing"
} elseif {[catch {estimate_parasitics -global_routing}]} {
  estimate_parasitics -placement
  set source "placement"
} else {
  set source "global routing"
}

# ---------------------------------------------------------------------------
# Groups of endpoints
# ---------------------------------------------------------------------------

proc worst {pins kind} {
  if {[llength $pins] == 0} {
    return [list 0 NA]
  }
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin [expr {$kind eq "setup" ? "slack_max" : "slack_min"}]]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return [list [llength $pins] [expr {$worst == 1e9 ? "NA" : [format %.3f $worst]}]]
}

set bist_pins {}
foreach pin [get_pins -hierarchical *.u_ram/*_BIST_*] {
  set name [get_full_name $pin]
  if {[string match *_BIST_CLK $name] || [string match *_BIST_EN $name]} {
    continue
  }
  if {[get_property $pin direction] eq "input"} {
    lappend bist_pins $pin
  }
}
set gate_pins [get_pins -hierarchical *u_cg_ram*/GATE]
set controller_pins {}
foreach cell [get_cells -hierarchical u_mbist.*] {
  if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[lsearch -exact {CLK RESET_B SCE SCD} [get_property $pin lib_pin_name]] < 0} {
        lappend controller_pins $pin
      }
    }
  }
}
set all_ends [all_registers -data_pins]

puts [format "mbist_paths: %s, corner %s, parasitics from %s" [file tail $database] $corner $source]
puts [format "%-34s %6s %10s %10s" group pins setup_ns hold_ns]
foreach {label pins} [list "BIST inputs of the macros" $bist_pins \
                           "memory clock gate enables" $gate_pins \
                           "controller registers" $controller_pins \
                           "every register" $all_ends] {
  lassign [worst $pins setup] count setup
  lassign [worst $pins hold] count hold
  puts [format "%-34s %6d %10s %10s" $label $count $setup $hold]
}
