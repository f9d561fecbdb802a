# ---------------------------------------------------------------------------
# npdfe.sdc   timing constraints of the equalizer, func and shift
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "npdfe.sdc: SIGNOFF_MODE is '$mode', expected func or shift"
}

# Port budgets count from the mean clock arrival at the registers. Sign-off
# defines the procs before it reads this file; elsewhere the make include
# names the file that holds them.
if {[info commands at_mean_arrival] eq ""} {
    if {![info exists ::env(SIGNOFF_SDC_HELPER)]} {
        error "npdfe.sdc: at_mean_arrival is missing and SIGNOFF_SDC_HELPER is not set"
    }
    source $::env(SIGNOFF_SDC_HELPER)
}

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# The speed grade sets npdfe_clk_period before it reads this file.
if {[info exists ::npdfe_clk_period]} {
    set clk_func_period $::npdfe_clk_period
} else {
    set clk_func_period 7.5
}
set clk_period  [dict get [list func $clk_func_period shift 40.0] $mode]
set hclk_period [dict get {func 10.0 shift 40.0} $mode]

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold  0.04 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Every clock pin of a macro, the BIST clocks included, takes one gated
# clock from the macro's own gate, so a self-test read is timed as a
# functional one: the kit's views relate the read data only to the
# functional clock pin. The BIST enables have no timing arc in the views,
# so no check reaches them. The self-test changes an enable only while its
# macro's clock is stopped, with a stopped edge before and after it, and the
# testbench asserts that order.

# ---------------------------------------------------------------------------
# Case analysis
# ---------------------------------------------------------------------------

if {$mode eq "func"} {
    # Functional mode holds test_mode low, so the reset synchronizers and the
    # enables of every clock gate are in use.
    set_case_analysis 0 [get_ports test_mode]
    # Functional mode holds scan_en low, so every scan flop takes its D input.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Shift holds test_mode high, which opens every clock gate and takes the
    # resets straight from the pins. scan_en is left free and timed as data.
    set_case_analysis 1 [get_ports test_mode]
    # The tester holds both resets inactive through the shift. Timed as data
    # instead, their removal at the synchronizers' own flops asked for hold
    # cells that ate the functional bound on the same pins.
    set_case_analysis 1 [get_ports {rst_n hresetn}]
}

# ---------------------------------------------------------------------------
# Derates, drivers, loads and limits
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Timing models for the chip are written without the port drivers, which
# the model would count into every arc.
if {![info exists ::npdfe_view_model]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

set_max_transition 1.0 [current_design]
set_max_fanout     8   [current_design]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

if {$mode eq "func"} {
    set sample_budget 3.0
    set symbol_budget 3.4
    set bus_budget    5.0
    set test_budget   3.4
} else {
    set sample_budget 10.0
    set symbol_budget 10.0
    set bus_budget    10.0
    set test_budget   10.0
}

set clk_reference  [at_mean_arrival clk]
set hclk_reference [at_mean_arrival hclk]

# ---------------------------------------------------------------------------
# Samples in (clk, west)
# ---------------------------------------------------------------------------

set sample_inputs [get_ports {in_valid in_data[*]}]
set_input_delay  {*}$clk_reference -max $sample_budget $sample_inputs
set_input_delay  {*}$clk_reference -min 0.0            $sample_inputs
set_output_delay {*}$clk_reference -max $sample_budget [get_ports in_ready]
set_output_delay {*}$clk_reference -min 0.0            [get_ports in_ready]

# ---------------------------------------------------------------------------
# Soft symbols out (clk, east)
# ---------------------------------------------------------------------------

set symbol_outputs [get_ports {out_valid out_data[*]}]
set_output_delay {*}$clk_reference -max $symbol_budget $symbol_outputs
set_output_delay {*}$clk_reference -min 0.0            $symbol_outputs
set_input_delay  {*}$clk_reference -max $symbol_budget [get_ports out_ready]
set_input_delay  {*}$clk_reference -min 0.0            [get_ports out_ready]

# ---------------------------------------------------------------------------
# AHB-Lite slave (hclk, north)
# ---------------------------------------------------------------------------

set bus_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay  {*}$hclk_reference -max $bus_budget $bus_inputs
set_input_delay  {*}$hclk_reference -min 0.0         $bus_inputs
set_output_delay {*}$hclk_reference -max $bus_budget $bus_outputs
set_output_delay {*}$hclk_reference -min 0.0         $bus_outputs

# ---------------------------------------------------------------------------
# Test (west)
# ---------------------------------------------------------------------------

# Chains 0 to 6 shift on clk and chain 7 on hclk.
set clk_scan_inputs   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_outputs  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set hclk_scan_inputs  [get_ports {scan_in[7]}]
set hclk_scan_outputs [get_ports {scan_out[7]}]

set_input_delay  {*}$clk_reference  -max $test_budget $clk_scan_inputs
set_input_delay  {*}$clk_reference  -min 0.0          $clk_scan_inputs
set_output_delay {*}$clk_reference  -max $test_budget $clk_scan_outputs
set_output_delay {*}$clk_reference  -min 0.0          $clk_scan_outputs
set_input_delay  {*}$hclk_reference -max $test_budget $hclk_scan_inputs
set_input_delay  {*}$hclk_reference -min 0.0          $hclk_scan_inputs
set_output_delay {*}$hclk_reference -max $test_budget $hclk_scan_outputs
set_output_delay {*}$hclk_reference -min 0.0          $hclk_scan_outputs

set_input_delay {*}$clk_reference -max $test_budget [get_ports test_mode]
set_input_delay {*}$clk_reference -min 0.0          [get_ports test_mode]

# scan_en reaches the flops of both domains.
set_input_delay {*}$clk_reference  -max $test_budget [get_ports scan_en]
set_input_delay {*}$clk_reference  -min 0.0          [get_ports scan_en]
set_input_delay {*}$hclk_reference -max $test_budget [get_ports scan_en] -add_delay
set_input_delay {*}$hclk_reference -min 0.0          [get_ports scan_en] -add_delay

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

if {$mode eq "func"} {
    set_input_delay {*}$clk_reference  -max 3.4 [get_ports rst_n]
    set_input_delay {*}$clk_reference  -min 0.0 [get_ports rst_n]
    set_input_delay {*}$hclk_reference -max 5.0 [get_ports hresetn]
    set_input_delay {*}$hclk_reference -min 0.0 [get_ports hresetn]

    # rst_n is asserted asynchronously and released through its synchronizers.
    # Bound its wires to one clk period.
    set_max_delay $clk_func_period -ignore_clock_latency -from [get_ports rst_n]
    # No hold or removal check applies to the asynchronous assertion of rst_n.
    set_false_path -hold -from [get_ports rst_n]

    # hresetn is released on an hclk edge by the bus, and the hclk registers
    # take it directly, so its recovery and removal are timed against hclk
    # with the AHB-Lite budget. Its path into the clk domain's synchronizer
    # is a crossing and falls under the clock-to-clock bounds below.
}

# ---------------------------------------------------------------------------
# Crossings between clk and hclk
# ---------------------------------------------------------------------------

# clk and hclk are asynchronous, and every crossing is a handshake through
# two-flop synchronizers. Data held for the handshake must settle within one
# clk period of its launch, before the request can be seen on the other side.
# In shift the bound starts at registers only, because the test inputs that
# reach both domains are launched against each clock as data.
if {$mode eq "func"} {
    set clk_launch  [get_clocks clk]
    set hclk_launch [get_clocks hclk]
} else {
    set clk_launch  [all_registers -clock clk]
    set hclk_launch [all_registers -clock hclk]
}
# Bound of the crossings from clk to hclk.
set_max_delay $clk_func_period -ignore_clock_latency -from $clk_launch -to [get_clocks hclk]
# The same bound on crossings from the hclk side.
set_max_delay $clk_func_period -ignore_clock_latency -from $hclk_launch -to [get_clocks clk]
# Hold has no meaning between unrelated edges. The synchronizers and the
# handshake keep the data stable while it is sampled.
set_false_path -hold -from $clk_launch -to [get_clocks hclk]
# The same for crossings from the hclk side.
set_false_path -hold -from $hclk_launch -to [get_clocks clk]

# hresetn is launched at the mean hclk arrival, which its input delay holds,
# and the bound counts that arrival against the crossing. The speed grade
# adds it back to the bound, up to the 1.0 ns that its limits allow.
if {$mode eq "func" && [info exists ::npdfe_port_arrival_limit]} {
    # The flow loads its slow and fast corners together and takes the lesser.
    if {[catch {mean_clock_arrival hclk} hresetn_arrival]} {
        set hresetn_arrival [expr {min([mean_clock_arrival hclk slow], [mean_clock_arrival hclk fast])}]
    }
    set hresetn_arrival [expr {min($hresetn_arrival, $::npdfe_port_arrival_limit)}]
    set_max_delay [expr {$clk_func_period + $hresetn_arrival}] -ignore_clock_latency \
        -from [get_ports hresetn] -to [get_clocks clk]
}
