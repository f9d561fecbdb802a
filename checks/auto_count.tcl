# ---------------------------------------------------------------------------
# auto_count.tcl   hold endpoints and slow nets at automotive figures
# ---------------------------------------------------------------------------

set database $::env(OWN_DB)
set ::SIGNOFF_MODE $::env(OWN_MODE)

# ---------------------------------------------------------------------------
# Design and parasitics
# ---------------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The counts need routed wires.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  puts "OWN unrouted"
  exit 1
}

# Sign-off's extraction gives max RC to the slow corner and min RC to the
# fast one. A SPEF of another layout covers some nets only in part, and the
# nominal extraction then serves both corners.
set parasitics ""
if {$::env(OWN_SPEF_SLOW) ne "" && $::env(OWN_SPEF_FAST) ne ""
    && ![catch {read_spef -corner slow $::env(OWN_SPEF_SLOW)}]
    && ![catch {read_spef -corner fast $::env(OWN_SPEF_FAST)}]} {
  set report_file $::env(OWN_WORK)/annotation_$::env(OWN_MODE).rpt
  report_parasitic_annotation > $report_file
  set stream [open $report_file]
  set matched [regexp {Found 0 partially unannotated} [read $stream]]
  close $stream
  if {$matched} {
    set parasitics "sign-off SPEF [file tail $::env(OWN_SPEF_SLOW)] and [file tail $::env(OWN_SPEF_FAST)]"
  }
}
if {$parasitics eq ""} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  set parasitics "extracted here, nominal at both corners"
}
puts "OWN parasitics $parasitics"

set instances 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
    incr instances
  }
}
puts "OWN instances $instances"

# ---------------------------------------------------------------------------
# Hold
# ---------------------------------------------------------------------------

proc hold_endpoints {corner} {
  set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
              -endpoint_path_count 1 -slack_max -1e-6]
  set pins {}
  foreach end $ends {
    lappend pins [get_full_name [get_property $end endpoint]]
  }
  return [lsort -unique $pins]
}

foreach corner {slow fast} {
  puts "OWN hold $corner consumer [llength [hold_endpoints $corner]]"
}

set_clock_uncertainty -hold $::env(OWN_HOLD_UNCERTAINTY) [all_clocks]
foreach corner {slow fast} {
  set pins [hold_endpoints $corner]
  puts "OWN hold $corner automotive [llength $pins]"
  foreach pin $pins {
    puts "OWN hold_endpoint $corner $pin"
  }
}

# ---------------------------------------------------------------------------
# Transition
# ---------------------------------------------------------------------------

# Sign-off judges the slew of test_mode and scan_en as well, which case
# analysis would hold constant here, so it is taken off for this count.
unset_case_analysis [get_ports {test_mode scan_en}]
set_max_transition $::env(OWN_MAX_TRANSITION) [current_design]
foreach corner {slow fast} {
  set report_file $::env(OWN_WORK)/slew_$::env(OWN_MODE)_$corner.rpt
  report_check_types -max_slew -violators -corner $corner -digits 3 > $report_file
  set stream [open $report_file]
  set report [read $stream]
  close $stream
  set nets {}
  foreach line [split $report "\n"] {
    if {[string match "*VIOLATED*" $line]} {
      set pin [get_pins -quiet [lindex $line 0]]
      if {$pin eq ""} {
        set net [lindex $line 0]
      } else {
        set net [get_full_name [get_nets -of_objects $pin]]
      }
      lappend nets $net
    }
  }
  set nets [lsort -unique $nets]
  puts "OWN slew $corner [llength $nets]"
  foreach net $nets {
    puts "OWN slew_net $corner $net"
  }
}
