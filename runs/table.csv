run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
synth-bound,2026-12-20,e4ac594,synthesis,-1.617,-130.54,,,,630871,41294,LANES 12; reset bound kept in synthesis; 2 inferred clock gates; WNS by ideal clocks
synth-l12,2026-12-20,e4ac594,synthesis,-1.702,-325.42,,,,604340,37323,LANES 12; reset bound dropped in synthesis; 429 inferred clock gates; layout estimate +0.03 ns
synth-l8,2026-12-20,e4ac594,synthesis,-1.536,-118.97,,,,472473,28735,LANES 8 trial of the same RTL
synth-l10,2026-12-20,e4ac594,synthesis,-1.563,-208.06,,,,539076,33045,LANES 10 trial of the same RTL
synth-l16,2026-12-20,e4ac594,synthesis,-1.718,-154.02,,,,739266,46073,LANES 16 trial of the same RTL
synth-current,2026-12-20,e4ac594,synthesis,-1.301,-163.07,,,,538699,32895,LANES 10 as set in the RTL after the first run; proved equal to the RTL
place-l10,2026-12-20,de7bf3d,placement,1.358,0,,,,,32895,LANES 10; utilization 49%; ideal clocks
cts-trial-l10,2026-12-20,de7bf3d,clock tree trial,0.844,0,-0.102,,,,32895,insertion 1.847 ns; spread 0.338 ns; hold before repair
grt-trial-l10,2026-12-20,de7bf3d,global route trial,,,,0,,,32895,16% of routing resources; tightest gcell 102%
