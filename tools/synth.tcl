# ---------------------------------------------------------------------------
# synth.tcl   synthesis of npdfe at the slow corner
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Netlist helpers
# ---------------------------------------------------------------------------

# Instances of a flat netlist of this program, as {cell name {pin net ..}}.
proc read_instances {text} {
    set instances {}
    set cell ""
    foreach line [split $text \n] {
        if {[regexp {^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\($} $line -> kind name]} {
            set cell $kind
            set pins {}
        } elseif {$cell ne "" && [regexp {^\s*\.(\w+)\((.*)\),?$} $line -> pin net]} {
            lappend pins $pin [string trim $net]
        } elseif {$cell ne "" && [regexp {^\s*\);} $line]} {
            lappend instances [list $cell $name $pins]
            set cell ""
        }
    }
    return $instances
}

# The net at the start of a chain of buffers.
proc buffer_source {buffers net} {
    while {[dict exists $buffers $net]} { set net [dict get $buffers $net] }
    return $net
}

# Inferred clock gates come with their test pin on a tie cell, often through
# buffers. Move every such pin to the test port, then sweep the buffers and
# tie cells that are left unread.
proc connect_gate_tests {text gate port} {
    set ties {}
    set buffers {}
    foreach instance [read_instances $text] {
        lassign $instance cell name pins
        if {$cell eq "sg13g2_tielo"} { dict set ties [dict get $pins L_LO] $name }
        if {[string match sg13g2_buf_* $cell]} { dict set buffers [dict get $pins X] [dict get $pins A] }
    }

    set lines {}
    set cell ""
    set moved 0
    foreach line [split $text \n] {
        if {[regexp {^\s*(\w+)\s+\S+\s*\($} $line -> kind]} {
            set cell $kind
        } elseif {$cell eq $gate && [regexp {^(\s*)\.SCE\((.*)\)(,?)$} $line -> indent net comma]} {
            set source [buffer_source $buffers [string trim $net]]
            if {[dict exists $ties $source] || $source eq "1'b0"} {
                set line "$indent.SCE($port)$comma"
                incr moved
            }
        }
        lappend lines $line
    }
    puts "synth.tcl: $moved test pins of $gate moved to $port"
    return [sweep_unread [join $lines \n]]
}

# Buffers and tie cells whose output nothing reads, removed until none is left.
proc sweep_unread {text} {
    set ports {}
    foreach {match name} [regexp -all -inline -line {^\s*(?:output|inout)\s+(?:\[[^\]]*\]\s*)?(\S+)\s*;} $text] {
        lappend ports $name
    }
    while {1} {
        set outputs {}
        set readers {}
        foreach instance [read_instances $text] {
            lassign $instance cell name pins
            dict for {pin net} $pins {
                if {($pin eq "X" && [string match sg13g2_buf_* $cell]) || [string match sg13g2_tie* $cell]} {
                    dict set outputs $name $net
                } else {
                    dict incr readers $net
                }
            }
        }
        set dead {}
        dict for {name net} $outputs {
            if {![dict exists $readers $net] && [regsub {\[\d+\]$} $net {}] ni $ports} {
                dict set dead $name $net
            }
        }
        if {![dict size $dead]} { return $text }

        set lines {}
        set skip 0
        set nets [dict values $dead]
        foreach line [split $text \n] {
            if {[regexp {^\s*\w+\s+(\S+)\s*\($} $line -> name] && [dict exists $dead $name]} { set skip 1 }
            if {!$skip && !([regexp {^\s*wire\s+(\S+)\s*;$} $line -> net] && $net in $nets)} { lappend lines $line }
            if {$skip && [regexp {^\s*\);} $line]} { set skip 0 }
        }
        set text [join $lines \n]
        puts "synth.tcl: [dict size $dead] unread buffers and tie cells removed"
    }
}

# Every clock gate's test pin must reach the test port through buffers alone.
proc check_gate_tests {text gate port} {
    set buffers {}
    foreach instance [read_instances $text] {
        lassign $instance cell name pins
        if {[string match sg13g2_buf_* $cell]} { dict set buffers [dict get $pins X] [dict get $pins A] }
    }
    set gates 0
    set faults {}
    foreach instance [read_instances $text] {
        lassign $instance cell name pins
        if {$cell ne $gate} continue
        incr gates
        set source [buffer_source $buffers [dict get $pins SCE]]
        if {$source ne $port} { lappend faults "$name (SCE from $source)" }
    }
    if {[llength $faults]} {
        error "synth.tcl: [llength $faults] of $gates clock gates have no test enable on $port: [lrange $faults 0 9]"
    }
    if {!$gates} { error "synth.tcl: the netlist holds no $gate" }
    return $gates
}

# Cells, flops, clock gates, buffers and area of each unit instance, by the
# first part of the flat names; glue of the top and the macros count as top.
proc report_units {text file gate} {
    set units {}
    set areas {}
    foreach instance [read_instances $text] {
        lassign $instance cell name pins
        set unit top
        regexp {^\\(u_\w+)\.} $name -> unit
        if {![dict exists $areas $cell]} { dict set areas $cell [get_property [get_lib_cells $cell] area] }
        set area [dict get $areas $cell]
        foreach {key count} [list cells 1 area $area \
            flops [string match sg13g2_dfrbp* $cell] gates [expr {$cell eq $gate}] \
            buffers [string match sg13g2_buf_* $cell] macros [string match RM_* $cell]] {
            dict set units $unit $key [expr {[dict exists $units $unit $key] ? [dict get $units $unit $key] + $count : $count}]
            dict set units total $key [expr {[dict exists $units total $key] ? [dict get $units total $key] + $count : $count}]
        }
    }
    set channel [open $file w]
    puts $channel [format "%-14s %8s %7s %6s %8s %7s %12s" unit cells flops gates buffers macros area_um2]
    foreach unit [concat [lsort [lsearch -all -inline -not [dict keys $units] total]] total] {
        puts $channel [format "%-14s %8d %7d %6d %8d %7d %12.1f" $unit \
            [dict get $units $unit cells] [dict get $units $unit flops] [dict get $units $unit gates] \
            [dict get $units $unit buffers] [dict get $units $unit macros] [dict get $units $unit area]]
    }
    close $channel
}

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

set_thread_count $env(THREADS)

# The cells come first, since the first library sets the units.
read_liberty $env(SYNTH_CELL_LIB)
foreach lib $env(SYNTH_MACRO_LIBS) { read_liberty $lib }
read_lef {*}$env(SYNTH_LEFS)

# Scan flops are swapped in by the flow, delay cells are kept for hold
# repair, and the plain clock gate has no test enable. The double-strength
# reset flop is barred as in the layout, whose scan swap has no twin for it.
set_dont_use {
    sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*
    sg13g2_sighold sg13g2_antennanp sg13g2_fill* sg13g2_decap*
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set top $env(SYNTH_TOP)
set files {}
set list [open $env(SYNTH_FILES)]
foreach line [split [read $list] \n] {
    set line [string trim [regsub {(//|#).*} $line {}]]
    if {$line eq ""} continue
    if {[string index $line 0] in {- +}} { error "synth.tcl: option '$line' in $env(SYNTH_FILES) is not read" }
    lappend files $line
}
close $list
read_rtl -top $top $files

# Registers keep their names and stay, so that the sign-off RTL check pairs
# them with the source and never meets a register held as its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set units {
    npdfe_writer npdfe_sequencer npdfe_ffe_bank npdfe_ffe_acc npdfe_tap_update
    npdfe_predictor npdfe_training npdfe_output npdfe_ahb npdfe_cdc
}
set_keep_hierarchy $units

set gate sg13g2_slgcp_1
set_clock_gating -cells $gate -min_bits 2

read_sdc -read_dir [file dirname $env(SIGNOFF_SDC_HELPER)] $env(SYNTH_SDC)

# The bound on the reset inputs is dropped here and kept for layout and
# sign-off. Every clear depends on a reset pin through the test bypass, and
# gatesyn gates no register whose clear lies on an exception path: with the
# bound in place it inferred 2 clock gates instead of about 430.
unset_path_exceptions -from [get_ports {rst_n hresetn}]

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

set out $env(SYNTH_OUT)
synthesize -stages $out/stages
write_hints $out/hints

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_results                                          > $out/results.txt
report_cell_usage                                       > $out/cells_by_module.txt
report_estimate -path_count 4                           > $out/estimate.txt
report_checks -path_count 20 -group_path_count 5        > $out/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

write_netlist -flat -paths $out/$top.mapped.v

set channel [open $out/$top.mapped.v]
set text [connect_gate_tests [read $channel] $gate test_mode]
close $channel
set gates [check_gate_tests $text $gate test_mode]
puts "synth.tcl: $gates clock gates, every test pin on test_mode"

set channel [open $out/$top.v w]
puts -nonewline $channel $text
close $channel

report_units $text $out/cells_by_unit.txt $gate
