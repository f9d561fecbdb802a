# ---------------------------------------------------------------------------
# clock_tree.tcl   skew and insertion delay at the slow corner
# ---------------------------------------------------------------------------

set database    $::env(OWN_DB)
set spef        $::env(OWN_SPEF_SLOW)
set skew_limit  $::env(OWN_SKEW_LIMIT)
set delay_limit $::env(OWN_INSERTION_LIMIT)

if {![file isfile $database]} {
  puts "OWN FAIL clock_tree database $database is missing"
  exit 1
}

# ---------------------------------------------------------------------------
# Design and parasitics
# ---------------------------------------------------------------------------

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $database
set digest [string range [lindex [exec sha256sum $database] 0] 0 11]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Sign-off's own extraction is taken when it belongs to this database, which
# a SPEF of another layout shows by nets that it covers only in part.
# Otherwise a routed database is extracted here and a placed one estimated.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set parasitics ""
if {$spef ne "" && [catch {read_spef $spef}]} {
  puts "Sign-off SPEF [file tail $spef] could not be read and is not used"
  set spef ""
}
if {$spef ne ""} {
  set report_file $::env(OWN_WORK)/clock_tree_annotation.rpt
  report_parasitic_annotation > $report_file
  set stream [open $report_file]
  set matched [regexp {Found 0 partially unannotated} [read $stream]]
  close $stream
  if {$matched} {
    set parasitics "sign-off SPEF [file tail $spef]"
  } else {
    puts "Sign-off SPEF [file tail $spef] belongs to another layout and is not used"
  }
}
if {$parasitics eq "" && $routed} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  set parasitics "extracted here from the routed wires"
} elseif {$parasitics eq ""} {
  source $::env(RC_FILE)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ---------------------------------------------------------------------------
# Clock arrival at the sinks
# ---------------------------------------------------------------------------

# Sinks are the clock pins of every register and macro. Skew is the spread
# of their late arrivals, with the constraints' derates.
set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macro_insts [$inst getName]
  }
}

puts "Clock arrival at the slow corner on [file tail $database] (sha256 $digest), parasitics $parasitics (ns)"
puts [format "  %-6s %6s %6s %9s %9s %9s" clock sinks macros earliest latest skew]
set faults {}
set figures {}
foreach clock {clk hclk} {
  set sinks [all_registers -clock $clock -clock_pins]
  if {[llength $sinks] == 0} {
    lappend faults "$clock has no sinks"
    continue
  }
  set early 1e9
  set late -1e9
  set macro_pins 0
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      lappend faults "$clock reaches no arrival at [get_full_name $pin]"
      continue
    }
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[lsearch -exact $macro_insts $inst] >= 0} {
      incr macro_pins
      set clocked($inst) 1
    }
  }
  set skew [expr {$late - $early}]
  puts [format "  %-6s %6d %6d %9.3f %9.3f %9.3f" $clock [llength $sinks] $macro_pins $early $late $skew]
  lappend figures [format "%s skew %.3f insertion %.3f" $clock $skew $late]
  if {$skew > $skew_limit} {
    lappend faults [format "%s skew %.3f ns over %g" $clock $skew $skew_limit]
  }
  if {$late > $delay_limit} {
    lappend faults [format "%s insertion %.3f ns over %g" $clock $late $delay_limit]
  }
}
foreach inst $macro_insts {
  if {![info exists clocked($inst)]} {
    lappend faults "macro $inst has no clock pin on either tree"
  }
}

puts ""
report_clock_latency -digits 3

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

set summary "[join $figures {, }] ns (limits $skew_limit and $delay_limit ns), [file tail $database]"
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "  $fault"
  }
  puts "OWN FAIL clock_tree $summary"
  exit 1
}
puts "OWN PASS clock_tree $summary"
