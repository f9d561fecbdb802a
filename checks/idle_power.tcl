# ---------------------------------------------------------------------------
# idle_power.tcl   power of one activity window, by cell group
# ---------------------------------------------------------------------------

foreach lib $::env(OWN_POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(OWN_POWER_NETLIST)
link_design $::env(OWN_POWER_TOP)

# The constraints propagate the clocks once a tree is built.
if {$::env(OWN_POWER_SPEF) ne ""} {
  set ::clock_tree_built 1
}
read_sdc $::env(OWN_POWER_SDC)

# A SPEF of another layout covers some nets only in part.
if {$::env(OWN_POWER_SPEF) ne ""} {
  read_spef $::env(OWN_POWER_SPEF)
  set report_file [file rootname $::env(OWN_POWER_SAIF)]_annotation.rpt
  report_parasitic_annotation > $report_file
  set stream [open $report_file]
  set matched [regexp {Found 0 partially unannotated} [read $stream]]
  close $stream
  if {!$matched} {
    puts "OWN parasitics mismatch"
    exit 3
  }
  puts "OWN parasitics sign-off SPEF [file tail $::env(OWN_POWER_SPEF)]"
} else {
  puts "OWN parasitics none, pin loads only"
}

# ---------------------------------------------------------------------------
# Activity and power
# ---------------------------------------------------------------------------

read_saif -scope $::env(OWN_POWER_SCOPE) $::env(OWN_POWER_SAIF)
report_power -digits 4
report_activity_annotation

# Groups in watts: internal, switching, leakage and total of each
set groups {total sequential combinational clock macro pad}
set values [sta::design_power [sta::cmd_scene]]
foreach group $groups {
  set index [lsearch $groups $group]
  puts [format "OWN power %-13s %.6e" $group [lindex $values [expr {$index * 4 + 3}]]]
}
exit
