name,figure,value
npdfe,bench_cycles_per_symbol,12
npdfe,bench_idle_from_ns,472234
npdfe,bench_idle_to_ns,509734
npdfe,bench_load_from_ns,7968.8
npdfe,bench_load_to_ns,435379
npdfe,cell_area_um2,599790
npdfe,core_area_um2,2.03758e+06
npdfe,die_area_um2,2.10278e+06
npdfe,excepted_endpoints,654
npdfe,exceptions,10
npdfe,hold_slack_ns,0.076074
npdfe,max_delays_ns,7.5
npdfe,period_ns,7.5
npdfe,power_mw,66.8668
npdfe,setup_slack_ns,0.795808
npdfe,synth_cells,30343
npdfe,timed_endpoints,27727
npdfe,wire_length_um,1.6279e+06
npdfe_auto,bench_cycles_per_symbol,12
npdfe_auto,bench_idle_from_ns,472234
npdfe_auto,bench_idle_to_ns,509734
npdfe_auto,bench_load_from_ns,7968.8
npdfe_auto,bench_load_to_ns,435379
npdfe_auto,cell_area_um2,599901
npdfe_auto,core_area_um2,2.03758e+06
npdfe_auto,die_area_um2,2.10278e+06
npdfe_auto,excepted_endpoints,654
npdfe_auto,exceptions,10
npdfe_auto,hold_slack_ns,0.073556
npdfe_auto,max_delays_ns,7.5
npdfe_auto,period_ns,7.5
npdfe_auto,power_mw,66.8723
npdfe_auto,setup_slack_ns,0.79581
npdfe_auto,synth_cells,30343
npdfe_auto,timed_endpoints,27727
npdfe_auto,wire_length_um,1.62805e+06
