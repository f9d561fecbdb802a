# ---------------------------------------------------------------------------
# views_check.tcl   port slacks of the flat block or its model
# ---------------------------------------------------------------------------

set side $::env(VIEWS_SIDE)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

# The flat block is read as sign-off timed it, with its netlist and its
# parasitics of the corner. The model is one instance in a wrapper with the
# block's ports, so that the block's SDC names the same ports.
if {$side eq "flat"} {
  read_verilog $::env(VIEWS_NETLIST)
  link_design $::env(DESIGN_NAME)
  read_spef $::env(VIEWS_SPEF)
  sta::with_output_to_variable text report_parasitic_annotation
  puts "VIEWS annotation [regsub -all {\s+} [string trim $text] { }]"
  set ::clock_tree_built 1
} else {
  read_liberty $::env(VIEWS_MODEL)
  read_verilog $::env(VIEWS_WRAPPER)
  link_design $::env(VIEWS_CELL)_view_top
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# In shift the crossing bounds start at all_registers of a clock, which in
# the wrapper is the model itself. It launches on both clocks, so those
# bounds would cover its paths within one clock too. The wrapper drops the
# bounds that start at an instance, which leaves every path that the
# comparison counts as the block has it.
if {$side eq "view"} {
  foreach command {set_max_delay set_false_path} {
    rename $command sdc_$command
    proc $command {args} [format {
      set from [lsearch -exact $args -from]
      if {$from >= 0 && [lsearch -exact [lmap object [lindex $args $from+1] {sta::object_type $object}] \
                           Instance] >= 0} {
        puts "VIEWS dropped %1$s from [get_full_name [lindex $args $from+1]]"
        return
      }
      eval [linsert $args 0 sdc_%1$s]
    } $command]
  }
}

set ::SIGNOFF_MODE $::env(VIEWS_MODE)
read_sdc $::env(VIEWS_SDC)

# The model has no registers, so its port budgets count from the ideal clock
# edge. The flat side prints where its budgets count from, early and late,
# so that both can be put on one reference.
if {$side eq "flat"} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set reference [lindex [at_mean_arrival $name] end]
    sta::with_output_to_variable text [list report_arrival -digits 6 $reference]
    if {![regexp "\\($name \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
      error "views_check: no rising arrival of $name at [get_full_name $reference]"
    }
    puts "VIEWS reference $name [get_full_name $reference] $early $late"
  }
} else {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Port slacks
# ---------------------------------------------------------------------------

# Paths between clk and hclk carry the crossing bounds, which the model
# writer turns into ordinary checks, so only paths that start and end on one
# clock count. In shift scan_en is launched on both clocks, and at an
# endpoint the path from the other clock can be the worst, so four paths an
# endpoint are read (two clocks, each edge of the data).
proc port_slacks {direction port} {
  set worst [dict create]
  set through [expr {$direction eq "input" ? [list -from $port] : [list -to $port]}]
  foreach delay {max min} {
    foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 4 \
                    {*}$through] {
      set launch  [get_property $path startpoint_clock]
      set capture [get_property $path endpoint_clock]
      if {$launch in {"" NULL} || $capture in {"" NULL} || [get_name $launch] ne [get_name $capture]} {
        continue
      }
      set key [list [get_name $launch] $delay]
      set slack [get_property $path slack]
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
      }
    }
  }
  foreach clock [lsort -unique [lmap key [dict keys $worst] {lindex $key 0}]] {
    set figures {}
    foreach delay {max min} {
      set key [list $clock $delay]
      lappend figures [expr {[dict exists $worst $key] ? [format %.4f [dict get $worst $key]] : "-"}]
    }
    puts "VIEWS port $direction [get_full_name $port] $clock [join $figures { }]"
  }
}

foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk hclk}} {
    port_slacks input $port
  }
}
foreach port [all_outputs] {
  port_slacks output $port
}
puts "VIEWS done"
