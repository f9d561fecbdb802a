# ---------------------------------------------------------------------------
# clock_gates.tcl   enable slacks of every clock gate, one corner
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Design at one corner
# ---------------------------------------------------------------------------

foreach lib $::env(GATES_LIBS) {
  read_liberty $lib
}
read_verilog $::env(GATES_NETLIST)
link_design $::env(GATES_TOP)
read_spef $::env(GATES_SPEF)
sta::with_output_to_variable text report_parasitic_annotation
puts "GATES annotation [regsub -all {\s+} [string trim $text] { }]"

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The settings of sign-off's timing sessions: the tree built, every clock
# propagated, on-chip variation, and the asynchronous and gating checks on.
set ::SIGNOFF_MODE $::env(GATES_MODE)
set ::clock_tree_built 1
read_sdc $::env(GATES_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC asks for arrivals before its last constraints, and the timer keeps
# each net's reduced model from then on, so the SPEF is read once more.
read_spef $::env(GATES_SPEF)

# ---------------------------------------------------------------------------
# Gates
# ---------------------------------------------------------------------------

# GATES_CELLS holds, for each clock-gating cell of the libraries, its name,
# its clock pin, its enable pin and its test pin (- for none).
set pins {}
foreach {cell clock_pin enable_pin test_pin} $::env(GATES_CELLS) {
  foreach instance [get_cells -quiet -filter "ref_name == $cell" *] {
    set name [get_full_name $instance]
    set clocks [lsort -unique [lmap clock [get_property [$instance find_pin $clock_pin] clocks] {get_name $clock}]]
    puts "GATES gate $name $cell [expr {[llength $clocks] ? [join $clocks ,] : "-"}]"
    foreach pin [list $enable_pin $test_pin] {
      if {$pin ne "-"} {
        lappend pins [$instance find_pin $pin]
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Slacks
# ---------------------------------------------------------------------------

# The worst path to each pin, setup and hold, with its startpoint. A pin that
# no path reaches prints its constant, or "-" when it has none.
set worst [dict create]
foreach delay {max min} {
  if {![llength $pins]} {
    break
  }
  foreach path [find_timing_paths -path_delay $delay -to $pins -group_path_count 10000000 \
                  -endpoint_path_count 1] {
    set key [list [get_full_name [get_property $path endpoint]] $delay]
    set slack [get_property $path slack]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $slack [get_full_name [get_property $path startpoint]]]
    }
  }
}
foreach pin $pins {
  set name [get_full_name $pin]
  set figures {}
  foreach delay {max min} {
    set key [list $name $delay]
    if {[dict exists $worst $key]} {
      lassign [dict get $worst $key] slack start
      lappend figures [format %.4f $slack] $start
    } else {
      lappend figures - -
    }
  }
  set value [sta::pin_sim_logic_value $pin]
  puts "GATES pin $name [expr {$value in {0 1} ? $value : "-"}] [join $figures { }]"
}
puts "GATES done"
