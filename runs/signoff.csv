name,figure,value
npdfe,bench_cycles_per_symbol,12
npdfe,bench_idle_from_ns,472234
npdfe,bench_idle_to_ns,509734
npdfe,bench_load_from_ns,7968.8
npdfe,bench_load_to_ns,435379
npdfe,cell_area_um2,633349
npdfe,core_area_um2,2.03758e+06
npdfe,die_area_um2,2.10278e+06
npdfe,excepted_endpoints,686
npdfe,exceptions,10
npdfe,hold_slack_ns,0.093122
npdfe,max_delays_ns,7.5
npdfe,period_ns,7.5
npdfe,power_mw,68.4908
npdfe,setup_slack_ns,0.775841
npdfe,synth_cells,32006
npdfe,timed_endpoints,29779
npdfe,wire_length_um,2.01957e+06
npdfe_auto,bench_cycles_per_symbol,12
npdfe_auto,bench_idle_from_ns,472234
npdfe_auto,bench_idle_to_ns,509734
npdfe_auto,bench_load_from_ns,7968.8
npdfe_auto,bench_load_to_ns,435379
npdfe_auto,cell_area_um2,633452
npdfe_auto,core_area_um2,2.03758e+06
npdfe_auto,die_area_um2,2.10278e+06
npdfe_auto,excepted_endpoints,686
npdfe_auto,exceptions,10
npdfe_auto,hold_slack_ns,0.094453
npdfe_auto,max_delays_ns,7.5
npdfe_auto,period_ns,7.5
npdfe_auto,power_mw,68.496
npdfe_auto,setup_slack_ns,0.775841
npdfe_auto,synth_cells,32006
npdfe_auto,timed_endpoints,29779
npdfe_auto,wire_length_um,2.0199e+06
npdfe_fast,bench_cycles_per_symbol,12
npdfe_fast,bench_idle_from_ns,396647
npdfe_fast,bench_idle_to_ns,427897
npdfe_fast,bench_load_from_ns,6790.6
npdfe_fast,bench_load_to_ns,362966
npdfe_fast,cell_area_um2,634550
npdfe_fast,core_area_um2,2.03758e+06
npdfe_fast,die_area_um2,2.10278e+06
npdfe_fast,excepted_endpoints,688
npdfe_fast,exceptions,10
npdfe_fast,hold_slack_ns,0.051726
npdfe_fast,max_delays_ns,6.25
npdfe_fast,period_ns,6.25
npdfe_fast,power_mw,82.2604
npdfe_fast,setup_slack_ns,-0.020577
npdfe_fast,synth_cells,32379
npdfe_fast,timed_endpoints,29780
npdfe_fast,wire_length_um,2.00053e+06
npdfe_fast_auto,bench_cycles_per_symbol,12
npdfe_fast_auto,bench_idle_from_ns,396647
npdfe_fast_auto,bench_idle_to_ns,427897
npdfe_fast_auto,bench_load_from_ns,6790.6
npdfe_fast_auto,bench_load_to_ns,362966
npdfe_fast_auto,cell_area_um2,634719
npdfe_fast_auto,core_area_um2,2.03758e+06
npdfe_fast_auto,die_area_um2,2.10278e+06
npdfe_fast_auto,excepted_endpoints,688
npdfe_fast_auto,exceptions,10
npdfe_fast_auto,hold_slack_ns,0.092472
npdfe_fast_auto,max_delays_ns,6.25
npdfe_fast_auto,period_ns,6.25
npdfe_fast_auto,power_mw,82.2724
npdfe_fast_auto,setup_slack_ns,-0.020577
npdfe_fast_auto,synth_cells,32379
npdfe_fast_auto,timed_endpoints,29780
npdfe_fast_auto,wire_length_um,2.0009e+06
npdfe_long,bench_cycles_per_symbol,12
npdfe_long,bench_idle_from_ns,478654
npdfe_long,bench_idle_to_ns,516154
npdfe_long,bench_load_from_ns,9048.8
npdfe_long,bench_load_to_ns,435559
npdfe_long,cell_area_um2,691490
npdfe_long,core_area_um2,2.08839e+06
npdfe_long,die_area_um2,2.15223e+06
npdfe_long,excepted_endpoints,686
npdfe_long,exceptions,10
npdfe_long,hold_slack_ns,0.069133
npdfe_long,max_delays_ns,7.5
npdfe_long,period_ns,7.5
npdfe_long,power_mw,73.4922
npdfe_long,setup_slack_ns,0.792024
npdfe_long,synth_cells,35729
npdfe_long,timed_endpoints,32013
npdfe_long,wire_length_um,2.17315e+06
npdfe_long_auto,bench_cycles_per_symbol,12
npdfe_long_auto,bench_idle_from_ns,478654
npdfe_long_auto,bench_idle_to_ns,516154
npdfe_long_auto,bench_load_from_ns,9048.8
npdfe_long_auto,bench_load_to_ns,435559
npdfe_long_auto,cell_area_um2,691535
npdfe_long_auto,core_area_um2,2.08839e+06
npdfe_long_auto,die_area_um2,2.15223e+06
npdfe_long_auto,excepted_endpoints,686
npdfe_long_auto,exceptions,10
npdfe_long_auto,hold_slack_ns,0.077765
npdfe_long_auto,max_delays_ns,7.5
npdfe_long_auto,period_ns,7.5
npdfe_long_auto,power_mw,73.4951
npdfe_long_auto,setup_slack_ns,0.792024
npdfe_long_auto,synth_cells,35729
npdfe_long_auto,timed_endpoints,32013
npdfe_long_auto,wire_length_um,2.17322e+06
