# ---------------------------------------------------------------------------
# lock_resolution.tcl   resolution time behind the sampled lock copy
# ---------------------------------------------------------------------------

# The copy of LOCK is cleared asynchronously by rst_n, so the register that
# samples it can go metastable. Whatever setup slack its paths have at the
# slow corner is the time left for it to resolve before the next stage.
foreach lib $::env(LOCK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(LOCK_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(LOCK_SPEF)
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(LOCK_SDC)

set register [get_cells -quiet $::env(LOCK_REGISTER)]
if {[llength $register] != 1} {
  puts "LOCK FAIL no single register matches $::env(LOCK_REGISTER)"
  exit 1
}
set paths [find_timing_paths -from $register -path_delay max -group_path_count 1]
if {[llength $paths] == 0} {
  puts "LOCK FAIL no timed path starts at [get_full_name $register]"
  exit 1
}
set path [lindex $paths 0]
set slack [expr {[$path slack] * 1e9}]
set endpoint [get_full_name [$path pin]]
report_checks -from $register -path_delay max -digits 3
puts [format "LOCK resolution %.3f ns after %s, worst path to %s" $slack [get_full_name $register] $endpoint]
exit
