name,figure,value
npdfe,bench_cycles_per_symbol,12
npdfe,bench_idle_from_ns,472324
npdfe,bench_idle_to_ns,509824
npdfe,bench_load_from_ns,8058.8
npdfe,bench_load_to_ns,435469
npdfe,cell_area_um2,676118
npdfe,core_area_um2,2.03758e+06
npdfe,die_area_um2,2.10278e+06
npdfe,excepted_endpoints,662
npdfe,exceptions,9
npdfe,hold_slack_ns,0.102259
npdfe,max_delays_ns,7.5
npdfe,period_ns,7.5
npdfe,power_mw,81.6217
npdfe,setup_slack_ns,0.018158
npdfe,synth_cells,32895
npdfe,timed_endpoints,39475
npdfe,wire_length_um,1.72685e+06
npdfe_auto,bench_cycles_per_symbol,12
npdfe_auto,bench_idle_from_ns,472324
npdfe_auto,bench_idle_to_ns,509824
npdfe_auto,bench_load_from_ns,8058.8
npdfe_auto,bench_load_to_ns,435469
npdfe_auto,cell_area_um2,672571
npdfe_auto,core_area_um2,2.03758e+06
npdfe_auto,die_area_um2,2.10278e+06
npdfe_auto,excepted_endpoints,662
npdfe_auto,exceptions,9
npdfe_auto,hold_slack_ns,0.081643
npdfe_auto,max_delays_ns,7.5
npdfe_auto,period_ns,7.5
npdfe_auto,power_mw,81.8458
npdfe_auto,setup_slack_ns,0.064873
npdfe_auto,synth_cells,32970
npdfe_auto,timed_endpoints,39479
npdfe_auto,wire_length_um,1.74118e+06
