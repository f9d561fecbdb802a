name,figure,value
npdfe,bench_cycles_per_symbol,12
npdfe,bench_idle_from_ns,472234
npdfe,bench_idle_to_ns,509734
npdfe,bench_load_from_ns,7968.8
npdfe,bench_load_to_ns,435379
npdfe,cell_area_um2,635359
npdfe,core_area_um2,2.03758e+06
npdfe,die_area_um2,2.10278e+06
npdfe,excepted_endpoints,686
npdfe,exceptions,10
npdfe,hold_slack_ns,0.082615
npdfe,max_delays_ns,7.5
npdfe,period_ns,7.5
npdfe,power_mw,68.2391
npdfe,setup_slack_ns,0.787898
npdfe,synth_cells,31986
npdfe,timed_endpoints,29809
npdfe,wire_length_um,2.03222e+06
npdfe_auto,bench_cycles_per_symbol,12
npdfe_auto,bench_idle_from_ns,472234
npdfe_auto,bench_idle_to_ns,509734
npdfe_auto,bench_load_from_ns,7968.8
npdfe_auto,bench_load_to_ns,435379
npdfe_auto,cell_area_um2,635463
npdfe_auto,core_area_um2,2.03758e+06
npdfe_auto,die_area_um2,2.10278e+06
npdfe_auto,excepted_endpoints,686
npdfe_auto,exceptions,10
npdfe_auto,hold_slack_ns,0.096438
npdfe_auto,max_delays_ns,7.5
npdfe_auto,period_ns,7.5
npdfe_auto,power_mw,68.2406
npdfe_auto,setup_slack_ns,0.78764
npdfe_auto,synth_cells,31986
npdfe_auto,timed_endpoints,29809
npdfe_auto,wire_length_um,2.0324e+06
npdfe_fast,bench_cycles_per_symbol,12
npdfe_fast,bench_idle_from_ns,396647
npdfe_fast,bench_idle_to_ns,427897
npdfe_fast,bench_load_from_ns,6790.6
npdfe_fast,bench_load_to_ns,362966
npdfe_fast,cell_area_um2,633122
npdfe_fast,core_area_um2,2.03758e+06
npdfe_fast,die_area_um2,2.10278e+06
npdfe_fast,excepted_endpoints,687
npdfe_fast,exceptions,11
npdfe_fast,hold_slack_ns,0.082582
npdfe_fast,max_delays_ns,13.3
npdfe_fast,period_ns,6.25
npdfe_fast,power_mw,82.8682
npdfe_fast,setup_slack_ns,0.176527
npdfe_fast,synth_cells,32458
npdfe_fast,timed_endpoints,29809
npdfe_fast,wire_length_um,2.06825e+06
npdfe_fast_auto,bench_cycles_per_symbol,12
npdfe_fast_auto,bench_idle_from_ns,396647
npdfe_fast_auto,bench_idle_to_ns,427897
npdfe_fast_auto,bench_load_from_ns,6790.6
npdfe_fast_auto,bench_load_to_ns,362966
npdfe_fast_auto,cell_area_um2,633160
npdfe_fast_auto,core_area_um2,2.03758e+06
npdfe_fast_auto,die_area_um2,2.10278e+06
npdfe_fast_auto,excepted_endpoints,686
npdfe_fast_auto,exceptions,10
npdfe_fast_auto,hold_slack_ns,0.088344
npdfe_fast_auto,max_delays_ns,6.25
npdfe_fast_auto,period_ns,6.25
npdfe_fast_auto,power_mw,82.8714
npdfe_fast_auto,setup_slack_ns,0.041299
npdfe_fast_auto,synth_cells,32458
npdfe_fast_auto,timed_endpoints,29809
npdfe_fast_auto,wire_length_um,2.06835e+06
npdfe_long,bench_cycles_per_symbol,12
npdfe_long,bench_idle_from_ns,478654
npdfe_long,bench_idle_to_ns,516154
npdfe_long,bench_load_from_ns,9048.8
npdfe_long,bench_load_to_ns,435559
npdfe_long,cell_area_um2,696398
npdfe_long,core_area_um2,2.08839e+06
npdfe_long,die_area_um2,2.15223e+06
npdfe_long,excepted_endpoints,686
npdfe_long,exceptions,10
npdfe_long,hold_slack_ns,0.062676
npdfe_long,max_delays_ns,7.5
npdfe_long,period_ns,7.5
npdfe_long,power_mw,74.0608
npdfe_long,setup_slack_ns,0.426484
npdfe_long,synth_cells,35924
npdfe_long,timed_endpoints,32039
npdfe_long,wire_length_um,2.23202e+06
npdfe_long_auto,bench_cycles_per_symbol,12
npdfe_long_auto,bench_idle_from_ns,478654
npdfe_long_auto,bench_idle_to_ns,516154
npdfe_long_auto,bench_load_from_ns,9048.8
npdfe_long_auto,bench_load_to_ns,435559
npdfe_long_auto,cell_area_um2,696494
npdfe_long_auto,core_area_um2,2.08839e+06
npdfe_long_auto,die_area_um2,2.15223e+06
npdfe_long_auto,excepted_endpoints,686
npdfe_long_auto,exceptions,10
npdfe_long_auto,hold_slack_ns,0.082929
npdfe_long_auto,max_delays_ns,7.5
npdfe_long_auto,period_ns,7.5
npdfe_long_auto,power_mw,74.0639
npdfe_long_auto,setup_slack_ns,0.426484
npdfe_long_auto,synth_cells,35924
npdfe_long_auto,timed_endpoints,32039
npdfe_long_auto,wire_length_um,2.23209e+06
