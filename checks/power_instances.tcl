# ---------------------------------------------------------------------------
# power_instances.tcl   power of every instance over one activity window
# ---------------------------------------------------------------------------

foreach lib $::env(OWN_POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(OWN_POWER_NETLIST)
link_design $::env(OWN_POWER_TOP)
set ::clock_tree_built 1
read_sdc $::env(OWN_POWER_SDC)
read_spef $::env(OWN_POWER_SPEF)
read_saif -scope $::env(OWN_POWER_SCOPE) $::env(OWN_POWER_SAIF)

# Watts of each instance: internal, switching, leakage and total
set out [open $::env(OWN_POWER_OUT) w]
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  set values [sta::instance_power $inst [sta::cmd_scene]]
  puts $out "[get_full_name $inst]\t[get_property $inst ref_name]\t[join $values \t]"
}
close $out
exit
