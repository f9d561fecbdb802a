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
cts-l10,2026-12-20,4e64f3c,clock tree,0.855,0,0.101,,,666036,37830,first pass; placement estimates at both corners; trunk of 5 sg13g2_buf_16; 129 hold cells at 0.1 ns margin
route-l10,2026-12-20,4e64f3c,detailed route,0.573,0,0.028,0,0,668216,38115,first pass; extracted; 7 antenna nets mended; DEF 88b01e7c9404
signoff-first,2026-12-20,4e64f3c,sign-off,0.532,0,-0.002,0,0,668216,38115,whole run FAIL; hold at u_dly_f1 A_DIN[16]; slew on test_mode; 100 port buffers; shift setup and recovery from constraints
cts-l10-b,2026-12-20,4e64f3c,clock tree,0.860,0,0.100,,,665177,37820,second pass; port buffers; limits repaired with test_mode and scan_en free and 25 % slew margin
route-l10-b,2026-12-20,4e64f3c,detailed route,0.573,0,0.084,0,0,674071,38879,second pass; hold margin 0.17 ns on the global route; DEF bc50ba53b9d7
signoff-second,2026-12-20,4e64f3c,sign-off,0.581,0,0.042,0,0,674071,38879,whole run on DEF bc50ba53b9d7 FAIL; structure and crossings unlisted; shift setup and recovery from constraints; record
cts-l10-c,2026-12-20,4e64f3c,clock tree,0.003,0,0.038,,,665372,38054,third pass; both modes timed; worst is the rst_n bound into the synchronizers; hold in shift mode
route-l10-c,2026-12-20,4e64f3c,detailed route,0.075,0,0.078,0,0,676494,39220,third pass; setup margin 0.15 ns on the global route; DEF 87e81d7ef078; worst register path +0.42 ns
signoff-third,2026-12-20,4e64f3c,sign-off,0.056,0,0.060,0,0,676494,39220,whole run on DEF 87e81d7ef078 OPEN; 29 checks pass; record open; worst setup is the hresetn recovery bound
route-frozen,2026-12-20,19d1f24,detailed route,0.039,0,,0,0,676118,39154,frozen outline 1776 x 1184 um; utilization 52.3%; 0 router and 0 antenna violations
signoff-frozen,2026-12-20,19d1f24,sign-off,0.018,0,0.102,0,0,676118,39154,whole run on the frozen outline; 29 checks pass; record failed only on a stale pending row; figures recorded in runs/signoff.csv
route-final,2026-12-20,77ce23c,detailed route,0.095,0,,0,0,672518,38776,setup repaired again after hold with 0.25 ns margin; frozen outline; utilization 52.2%
signoff-final,2026-12-20,77ce23c,sign-off,0.065,0,0.075,0,0,672518,38776,SIGNOFF PASS; 30 checks; own checks pass
views,2026-12-20,fb8b849,hand-off views,0.055,0,0.082,,,,,consumer views from the route-final DEF b1c09fe00b9c; automotive target run on a stand-in copy; slacks read by OpenSTA from the views (func; slow setup; fast hold)
route-resets,2026-12-20,631defb,detailed route,0.882,0,0.099,0,0,674576,38853,resets held at 1 in shift; nets into the reset synchronizers kept from repair; no second setup repair; RTL before R3-4; reset bounds +0.904 and +0.834 ns
route-r34,2026-12-20,667226e,detailed route,1.093,0,0.099,0,0,672587,38485,RTL with the fixes of R3-4 and R3-5; hresetn synchronizer on its own buffer from the pin; 10 synchronizer first stages kept ahead in the chains
signoff-r34,2026-12-20,667226e,sign-off,1.070,0,0.079,0,0,672587,38485,whole run on that layout with the bench of then; 29 checks pass; record failed only on moved figures; 5 mutant survivors
eco-auto-trial,2026-12-20,e816805,ECO trial,0.071,0,0.157,,0,679384,39656,first version of the ECO stage with hold margin 0.15 ns and slew margin 15 % into build/eco_trial; 880 cells added and 57 resized (2.42 %); hold cells 1.99 %; not signed off
eco-auto-first,2026-12-20,92112ca,ECO,0.071,0,0.085,,0,672571,38781,automotive ECO on consumer DEF b1c09fe00b9c; 60 ps hold and 0.75 ns transition; 5 cells added (0.013 %); worst transition 0.678 ns; DEF aff7fa887025
signoff-auto-first,2026-12-20,d3e6f3a,sign-off,0.065,0,0.082,0,0,672571,38781,whole automotive run on DEF aff7fa887025 FAIL on record alone (no npdfe_auto rows); 30 checks pass; hold at 60 ps
signoff-auto-record,2026-12-20,d3e6f3a,sign-off,0.065,0,0.082,0,0,672571,38781,whole automotive run with --record: SIGNOFF PASS with the record written; figures replaced by the release run
release-record,2026-12-21,89fa7db,sign-off,1.070,0,0.079,0,0,672587,38485,make signoff from a clean checkout: consumer SIGNOFF PASS with --record (29 checks); own checks pass; DEF 28b4bcb63c3c; 3633 s for both revisions
release-record-auto,2026-12-21,89fa7db,sign-off,1.070,0,0.090,0,0,672647,38493,same run: automotive ECO SIGNOFF PASS at 60 ps and 0.75 ns with --record (30 checks); 9 instances changed (0.02 %); hold cells 0.96 %; DEF 7c15aeeef553
release-bars,2026-12-21,586e0f8,sign-off,1.070,0,0.079,0,0,672587,38485,signoff run --release on the release-record layout: consumer SIGNOFF PASS (30 checks; record 20 of 20 compared); 2159 s
release-bars-auto,2026-12-21,586e0f8,sign-off,1.070,0,0.090,0,0,672647,38493,signoff run --release on the release-record ECO layout: automotive SIGNOFF PASS (31 checks; record 20 of 20 compared); 2232 s
eco-auto-sdc,2026-12-21,29c23ae,ECO,1.004,0,0.087,,0,,,automotive SDC read as a delta over the consumer's; ECO stage on the release-1.0 consumer database with 4 threads; DEF 7c15aeeef553 unchanged
signoff-auto-sdc,2026-12-21,29c23ae,sign-off,1.070,0,0.090,,,,,signoff run --only timing on DEF 7c15aeeef553 with the delta SDC: SIGNOFF PARTIAL; every endpoint slack equal to release-record-auto
views-check-r10,2026-12-21,141c7b0,hand-off views,1.830,0,0.158,,,,,make views_check on the release-1.0 consumer views and sign-off SPEF: PASS; 129 ports; largest difference 39.5 ps setup (haddr[9]) and 6.7 ps hold; model's worst port slacks (func; slow setup; fast hold)
views-check-r10-auto,2026-12-21,141c7b0,hand-off views,1.830,0,0.138,,,,,make views_check_auto on the release-1.0 automotive views and sign-off SPEF: PASS; 129 ports; largest difference 39.2 ps setup and 6.7 ps hold; a fast model with one arc scaled by 1.05 failed at 29.7 ps
spare-trial,2026-12-21,8eaed4f,spare ECO,1.069,0,0.071,,0,,38987,trial change on 4 spare cells of island 01 (not shipped); 0 cells changed; 11 nets rerouted; frozen equiv rtl timing drc lvs pass with --only; start DEF 5cc7d352040f; DEF 29cd89ddd55f
spares-first,2026-12-21,bb4b462,route,1.082,0,0.091,27,0,679193,38981,first full pass with 30 spare islands (510 cells; 6260 um2; 0.92 %); flow figures after extraction; last global route 27 tracks over; router 0 violations; DEF 5cc7d352040f
spares-signoff,2026-12-21,bb4b462,sign-off,1.069,0,0.070,0,0,679193,38981,whole consumer sign-off of the spare layout: SIGNOFF PASS (30 checks; record 20 of 20 within the release-1.0 figures); no setting for the spares
eco-spares,2026-12-21,bb4b462,ECO,1.001,0,0.088,,0,679273,38993,automotive ECO on DEF 5cc7d352040f: 12 added and 2 resized (0.04 %); spares untouched; DEF 7bba2a86778c; the same DEF again with the delta SDC
spares-signoff-auto,2026-12-21,bb4b462,sign-off,1.069,0,0.086,0,0,679273,38993,whole automotive sign-off of DEF 7bba2a86778c: SIGNOFF PASS (31 checks)
spare-trial-main,2026-12-21,f87569f,spare ECO,1.069,0,0.071,,0,,38987,make spare_eco_signoff: trial DEF 29cd89ddd55f again; frozen equiv rtl timing drc lvs (13 checks) pass in one folder; own spare check passes with 4 spares rewired; 3447 s
release11-record,2026-12-21,f5edc72,sign-off,1.069,0,0.070,0,0,679193,38981,make signoff from a clean checkout on 14 threads: consumer SIGNOFF PASS with --record (29 checks); every own check and the views check pass; DEF 5cc7d352040f; 4437 s for both revisions
release11-record-auto,2026-12-21,f5edc72,sign-off,1.069,0,0.086,0,0,679273,38993,same run: automotive SIGNOFF PASS at 60 ps and 0.75 ns with --record (30 checks); 14 instances changed (0.04 %); hold cells 1.04 %; DEF 7bba2a86778c
views-check-r11,2026-12-21,f5edc72,hand-off views,1.830,0,0.155,,,,,make views_check in run release11-record: PASS; 129 ports; largest difference 43.4 ps setup (haddr[2]) and 6.3 ps hold; model's worst port slacks (func; slow setup; fast hold)
views-check-r11-auto,2026-12-21,f5edc72,hand-off views,1.830,0,0.135,,,,,make views_check_auto in run release11-record: PASS; 129 ports; largest difference 43.2 ps setup and 6.3 ps hold
release11-bars,2026-12-21,ed7be82,sign-off,1.069,0,0.070,0,0,679193,38981,signoff run --release on the release11-record layout: consumer SIGNOFF PASS (30 checks; record 20 of 20 compared); 1846 s
release11-bars-auto,2026-12-21,ed7be82,sign-off,1.069,0,0.086,0,0,679273,38993,signoff run --release on the release11-record ECO layout: automotive SIGNOFF PASS (31 checks; record 20 of 20 compared); 1901 s
release11-rerun,2026-12-21,7f3bdbf,sign-off,1.069,0,0.070,0,0,679193,38981,make signoff THREADS=14 from a clean clone with empty build and home folders: consumer SIGNOFF PASS (30 checks; record 20 of 20 compared); every own check PASS; DEF 5cc7d352040f as in release11-record; 4629 s for the whole run
release11-rerun-auto,2026-12-21,7f3bdbf,sign-off,1.069,0,0.086,0,0,679273,38993,same run: automotive SIGNOFF PASS (31 checks; record 20 of 20 compared); DEF 7bba2a86778c as in release11-record; eco_count 14 and views_check PASS
base12-rebuild,2026-12-21,887cc39,GDS,,,,,,679193,38981,make gds eco THREADS=14 from a clean clone: base layers synthesized from rtl/ without eco/lock_lost/rtl.patch; base netlist equal to release 1.1's; base_layout_check OK for both DEFs (5cc7d352040f and 7bba2a86778c); 213 s
lock-lost-map1,2026-12-21,887cc39,spare ECO,1.001,0,0.067,0,0,679193,38981,first mapping of LOCK_LOST on 14 spares of the consumer base: stage clean (0 cells changed; 36 nets); signoff --only equiv FAIL: hrdata[4] next state differs (flag read on a write to STATUS); mapping changed to qualify the read by u_ahb._118_
release12-trial,2026-12-21,7a57958,sign-off,1.069,0,0.070,0,0,679193,38981,make signoff THREADS=14 on a build folder holding the bases: consumer and automotive SIGNOFF PASS (31 checks each; record 20 of 20 against release 1.1's figures); same final DEFs as release12-record; ran before the mask check and the corrected change count
release12-record,2026-12-21,138e240,sign-off,1.069,0,0.070,0,0,679193,38981,make signoff THREADS=14 SIGNOFF_FLAGS=--record from a clean clone with empty build and home folders: bases equal release 1.1's; consumer SIGNOFF PASS (30 checks); DEF 1382f121ae55; through the new cells setup +1.384 hold +0.170 ns; masks Metal2-5 Via1-4; every own check PASS; 6611 s for the whole run with exit 2 from the automotive idle-power time-out
release12-record-auto,2026-12-21,138e240,sign-off,1.069,0,0.086,0,0,679273,38993,same run: automotive SIGNOFF PASS (30 checks); DEF 1f6adb06f124; through the new cells setup +1.384 hold +0.150 ns; frozen against the consumer 1.2 layout PASS (12 added 2 resized 0 moved); eco_count 14 (0.04 %) with 14 spares used alike; idle_power FAIL: load simulation past 900 s under machine load
views-check-r12,2026-12-21,138e240,hand-off views,,,,,,,,make views_check in run release12-record: PASS; 129 ports; largest difference 47.2 ps setup and 6.3 ps hold
views-check-r12-auto,2026-12-21,138e240,hand-off views,,,,,,,,make views_check_auto in run release12-record: PASS; 129 ports; largest difference 46.8 ps setup and 6.3 ps hold
idle-auto-r12,2026-12-21,ccf0a27,own check,,,,,,,,make idle_power on the release12-record automotive layout; first attempt FAIL again (load simulation past 900 s at a load average of about 30); second attempt at a higher scheduling priority PASS: idle 6.807 mW over load 55.166 mW = 12.3 %; 886 s
release12-bars,2026-12-21,ccf0a27,sign-off,1.069,0,0.070,0,0,679193,38981,signoff run --release on the release12-record layout: consumer SIGNOFF PASS (31 checks; record 20 of 20 compared); 5213 s
release12-bars-auto,2026-12-21,ccf0a27,sign-off,1.069,0,0.086,0,0,679273,38993,signoff run --release on the release12-record automotive layout: SIGNOFF PASS (31 checks; record 20 of 20 compared); 5315 s
release12-rerun,2026-12-21,6aabc46,sign-off,1.069,0,0.070,0,0,679193,38981,make signoff THREADS=14 from a clean clone with empty build and home folders: bases equal release 1.1's; consumer SIGNOFF PASS (31 checks; record 20 of 20 compared); DEF 1382f121ae55 as in release12-record; every own check PASS; 5881 s for the whole run; exit 0
release12-rerun-auto,2026-12-21,6aabc46,sign-off,1.069,0,0.086,0,0,679273,38993,same run: automotive SIGNOFF PASS (31 checks; record 20 of 20 compared); DEF 1f6adb06f124; frozen against consumer PASS; every own check PASS including idle_power
views-signoff-spef,2026-12-21,67e5cae,hand-off views,1.436,0,0.156,,,,,make views and views_check on copies of the release12-record consumer layout and sign-off run; models from sign-off's SPEF: PASS; 129 ports; largest difference 5.7 ps setup (scan_out[7]) and 3.8 ps hold (haddr[2]); model's worst port slacks (func; slow setup; fast hold)
views-signoff-spef-auto,2026-12-21,67e5cae,hand-off views,1.436,0,0.136,,,,,same for the automotive revision: PASS; 129 ports; largest difference 5.8 ps setup (scan_out[7]) and 3.9 ps hold (haddr[2]); on the consumer layout the release12-record views failed at 15 ps (48 faults) and a fast model with slow delays at 10 ps (126 faults)
power-1.2,2026-12-21,333903f,sign-off,,,,,,,,signoff run --only power at tag v1.2 on the consumer layout of release12-record (DEF 1382f121ae55): power_mw 79.447 as recorded; flops 29.97 mW of it; breakdown in runs/power.rst section 2
place-estimate-1.2,2026-12-21,333903f,placement,,,,,,,,own idle-power check on the placed base netlist of release12-record; no wires and no clock tree; load 36.83 mW and idle 3.64 mW of standard cells; relative figure for candidate 1 to 4
place-estimate-2.0a,2026-12-21,50b2d0b,placement,0.893,0,,,,,,working tree of 50b2d0b with the two-bit gating bound of 6b0958c and without the watchdog change; same method: load 32.40 mW (-4.43) and idle 2.06 mW (-1.58); sequential -4.84 mW
power-2.0a,2026-12-21,50b2d0b,sign-off,0.820,0,0.100,0,,,,same working tree routed at 8 threads; signoff run --only power: 67.319 mW (-12.13 against release 1.2); flops 20.00 and clock tree 8.07 mW
dev20-1,2026-12-21,6b0958c,sign-off,0.688,0,0.075,0,0,594980,30343,make signoff THREADS=8 in the working copy: consumer SIGNOFF FAIL on electrical (12 read pins of u_dly_u0 up to 71.8 fF against 64 fF at the slow corner) and record (figures of release 1.2); 28 checks passed; power 66.824 mW; mutants survivors 11 28 90 97; 85 min
dev20-1-auto,2026-12-21,6b0958c,sign-off,0.688,0,0.066,0,0,595040,30343,same run: automotive SIGNOFF FAIL on electrical (same pins) and record; 29 checks passed; frozen against consumer PASS; power 66.827 mW
cts-leaf,2026-12-21,6b0958c,routing,0.814,0,,0,,,,clusters driven by buf_2 and buf_4 only (fdd1b1f); signoff --only power: 66.396 mW against 66.824 with the free choice
cts-leaf-read,2026-12-21,6b0958c,sign-off,0.796,0,0.076,0,,,,read registers held in front of their macros as well (fdd1b1f); signoff --only electrical power slack clocks: all PASS; 66.867 mW; place WNS 1.317 ns
release20-record,2026-12-22,642efab,sign-off,0.796,0,0.076,0,0,599790,30343,make signoff THREADS=14 SIGNOFF_FLAGS=--record from a clean clone with empty build and home folders: consumer SIGNOFF PASS (29 checks; record written); power 66.867 mW (goal 71.5); DEF 8410db5f007a; every own check PASS (idle 10.5 %; skew 0.355 ns; insertion 1.909 ns; utilization 48.60 %); views within 6.9 ps setup and 4.5 ps hold; 4304 s for the whole run; exit 0
release20-record-auto,2026-12-22,642efab,sign-off,0.796,0,0.074,0,0,599901,30343,same run: automotive SIGNOFF PASS (30 checks; record written); frozen against consumer PASS (15 added; 1 resized; 0 moved); power 66.872 mW; DEF 575f14aba2e5; own checks PASS (change count 16 of 1113; hold cells 1.19 %); views within 7.2 ps setup and 5.0 ps hold
release20-bars,2026-12-22,5353d8f,sign-off,0.796,0,0.076,0,0,599790,30343,signoff run --release on the release20-record consumer layout: SIGNOFF PASS (30 checks; record 20 of 20 compared); 2033 s beside the automotive run
release20-bars-auto,2026-12-22,5353d8f,sign-off,0.796,0,0.074,0,0,599901,30343,signoff run --release on the release20-record automotive layout: SIGNOFF PASS (31 checks; record 20 of 20 compared)
mutant-proofs-2.0,2026-12-22,642efab,proof,,,,,,,,make mutant_proofs on the RTL of release 2.0 (unchanged since 642efab): survivor 29 (28 in the present draw) PASS 340 s; survivor 90 PASS 10 s
spare-trial-2.0,2026-12-22,7a9e2f4,spare-cell ECO,0.701,0,0.082,0,0,,,trial change of eco/trial on the release20-record consumer layout: 4 spares of island 01; 0 cells added moved or resized; changed netlist EQUIVALENT; signoff npdfe_trial --only frozen equiv rtl timing drc lvs: 13 passed (PARTIAL as intended); 2331 s
views-shift-r20,2026-12-22,b4afd58,hand-off views,1.841,0,0.147,,,,,make views and views_check THREADS=4 on copies of the release20-record consumer layout and sign-off run; shift models added: func PASS 6.9 ps setup and 4.5 ps hold; shift PASS 6.9 ps setup (scan_out[7]) and 4.5 ps hold (scan_in[7]); wrong-corner and wrong-mode shift models FAIL; model's worst port slacks (func; slow setup; fast hold); commit not in this history (the work stands in e587933 to f71ebd5)
views-shift-r20-auto,2026-12-22,b4afd58,hand-off views,1.841,0,0.127,,,,,same for the automotive revision: func and shift PASS; 129 ports; largest difference 7.2 ps setup (scan_out[7]) and 5.0 ps hold (scan_in[7]); commit not in this history (the work stands in e587933 to f71ebd5)
clock-gates-r20,2026-12-22,b4afd58,own check,2.432,0,0.164,,,,,make clock_gates THREADS=4 on copies of the release20-record consumer layout and sign-off run: PASS; 586 gates (6 root; 4 crossing; 576 inferred); func and shift at slow and fast; least setup +2.432 ns and hold +0.164 ns at u_output gates; 35 s; commit not in this history (the work stands in e587933 to f71ebd5)
clock-gates-r20-auto,2026-12-22,b4afd58,own check,2.432,0,0.144,,,,,same for the automotive revision: PASS; 586 gates; least hold +0.144 ns at u_output.clockgate$_3; 37 s; commit not in this history (the work stands in e587933 to f71ebd5)
trial20,2026-12-22,642efab,global route (trial),1.241,0,-0.083,6,,574189,,release 2.0 through placement and the trial global route for the self-test's comparison: first routes 194 tracks over; busiest tile 55 %
trial30,2026-12-22,f0cb7fa,global route (trial),0.640,0,-0.010,1,,606839,32012,self-test RTL through placement and the trial global route: first routes 3410 tracks over; busiest tile 47 %; self-test paths at least +1.001 ns setup (slow); commit not in this history (the work stands in e587933 to f71ebd5)
dev30-1,2026-12-22,73d79ee,sign-off,0.776,0,0.093,1,0,,32006,whole flow and both sign-offs with the release 2.0 testbench: every check but bench coverage mutants gatesim (LOCK_LOST cycle) and record PASS for both; power 68.49 mW; utilization 50.25 %; ECO 14 added 2 resized; commit not in this history (the work stands in e587933 to f71ebd5)
ci30,2026-12-22,8a70233,continuous integration,,,,,,,,.ci/run from a clean clone with an empty HOME: 13 of 13 steps passed in 1709 s beside run release30-record (unit_mbist 125 s; unit_mbist_copies 249 s; signoff_function 815 s); commit not in this history (the work stands in e587933 to f71ebd5)
release30-record,2026-12-22,8a70233,sign-off,0.776,0,0.093,1,0,633349,32006,make signoff THREADS=14 SIGNOFF_FLAGS=--record from a clean clone with empty build and home: exit 0 in 3581 s; consumer SIGNOFF PASS (29 checks); power 68.491 mW; DEF 6f069055e1e9; own checks PASS (idle 10.0 %; 620 clock gates no negative slack); views both modes within 7.7 ps setup and 5.5 ps hold; commit not in this history (the work stands in e587933 to f71ebd5)
release30-record-auto,2026-12-22,8a70233,sign-off,0.776,0,0.094,1,0,633452,32006,same run: automotive SIGNOFF PASS (30 checks); frozen against consumer PASS (14 added; 2 resized; 0 moved); power 68.496 mW; DEF 68eb81c91b08; own checks PASS (change count 16 of 1163; hold cells 1.02 %); views within 8.1 ps setup and 5.9 ps hold; commit not in this history (the work stands in e587933 to f71ebd5)
release30-bars,2026-12-22,e938a1f,sign-off,0.776,0,0.093,1,0,633349,32006,signoff run --release on the release30-record consumer layout: SIGNOFF PASS (30 checks; record 20 of 20 compared); 2278 s beside the automotive run and the spare-cell trial; commit not in this history (the work stands in e587933 to f71ebd5)
release30-bars-auto,2026-12-22,e938a1f,sign-off,0.776,0,0.094,1,0,633452,32006,signoff run --release on the release30-record automotive layout: SIGNOFF PASS (31 checks; record 20 of 20 compared); commit not in this history (the work stands in e587933 to f71ebd5)
power-3.0,2026-12-22,e938a1f,power,,,,,,,,make power_breakdown on run release30-record: 68.49 mW against 66.87 (macros 24.49; flops 20.23; combinational 13.80; clock tree 7.76; gates 2.09); self-test controller 0.01 mW; idle window 5.14 mW with the macros (standard cells 4.39); commit not in this history (the work stands in e587933 to f71ebd5)
lock-resolution-3.0,2026-12-22,e938a1f,timing,,,,,,,,make lock_resolution on run release30-record: 9.024 ns after u_ahb.lock_sync at the slow corner (path to the next scan input); commit not in this history (the work stands in e587933 to f71ebd5)
spare-trial-3.0,2026-12-22,e938a1f,spare-cell ECO,0.705,0,0.093,0,0,,,trial change of eco/trial on the release30-record consumer layout: 4 spares of island 02; 0 cells added moved or resized; changed netlist EQUIVALENT; signoff npdfe_trial --only frozen equiv rtl timing drc lvs: 13 passed (PARTIAL as intended); 2841 s; commit not in this history (the work stands in e587933 to f71ebd5)
ci30b,2026-12-22,33a96db,continuous integration,,,,,,,,.ci/run from a clean clone with an empty HOME on an idle machine: 13 of 13 steps passed in 713 s; commit not in this history (the work stands in e587933 to f71ebd5)
ci30c,2026-12-22,f71ebd5,continuous integration,,,,,,,,.ci/run from a clean clone with an empty HOME beside run release30b-record: 13 of 13 steps passed in 969 s
release30b-record,2026-12-22,f71ebd5,sign-off,0.776,0,0.093,1,0,633349,32006,make signoff THREADS=14 SIGNOFF_FLAGS=--record from a clean clone with empty build and home: exit 0 in 3458 s; consumer SIGNOFF PASS (29 checks); power 68.491 mW; DEF 6f069055e1e9 (as release30-record); recorded figures equal to those committed; own checks PASS (idle 10.0 %; clock gates 620; views func and shift within 7.7/5.5 ps)
release30b-record-auto,2026-12-22,f71ebd5,sign-off,0.776,0,0.094,1,0,633452,32006,same run: automotive SIGNOFF PASS (30 checks); frozen against consumer PASS (14 added; 2 resized; 0 moved); power 68.496 mW; DEF 68eb81c91b08; own checks PASS (change count 16 of 1163; hold cells 1.02 %; views within 8.1/5.9 ps)
mutant-90-3.0,2026-12-22,f71ebd5,mutant proof,,,,,,,,make mutant_proofs MUTANTS=90 90_block THREADS=2: survivor 90 proved by k-induction over the top in 9 s; 90_block failed its base case at step 2 as it must
grt-overflow-3.0,2026-12-22,8dcecf0,global route (report),,,,69,,,,make grt_overflow THREADS=2 on a copy of the release30b-record 4_cts.odb: first routes 4457 tracks on 882 edges (not located); 69 tracks on 68 edges left before the extra passes: 56 in the band at the predictor; 8 bottom strip mouth; 5 top
grt-overflow-2.0,2026-12-22,8dcecf0,global route (report),,,,48,,,,make synth cts THREADS=4 from a clean clone of 642efab then make grt_overflow on its 4_cts.odb: first routes 708 tracks on 409 edges; 48 tracks on 47 edges left: 43 in the band at the predictor; 0 bottom; 5 top
release30b-bars,2026-12-22,f71ebd5,sign-off,0.776,0,0.093,1,0,633349,32006,signoff run --release -j 4 on the release30b-record consumer layout in its own output folder: SIGNOFF PASS (30 checks; record 20 of 20 compared); 3086 s beside the automotive run and the spare-cell trial
release30b-bars-auto,2026-12-22,f71ebd5,sign-off,0.776,0,0.094,1,0,633452,32006,signoff run --release -j 4 on the release30b-record automotive layout: SIGNOFF PASS (31 checks; record 20 of 20 compared); 3035 s
power-3.0b,2026-12-22,f71ebd5,power,,,,,,,,make power_breakdown on run release30b-record: 68.49 mW (macros 24.49); self-test controller 0.01 mW; idle window 5.14 mW with the macros; as power-3.0
lock-resolution-3.0b,2026-12-22,f71ebd5,timing,,,,,,,,make lock_resolution on run release30b-record: 9.024 ns after u_ahb.lock_sync at the slow corner
spare-trial-3.0b,2026-12-22,8dcecf0,spare-cell ECO,0.705,0,0.093,0,0,,,trial change of eco/trial on a copy of the release30b-record consumer layout (relaid out on 4 threads: same DEF 6f069055e1e9): 4 spares of island 02; 0 cells added moved or resized; changed netlist EQUIVALENT; signoff npdfe_trial --only frozen equiv rtl timing drc lvs: 13 passed; 2849 s
ci30d,2026-12-22,1562791,continuous integration,,,,,,,,.ci/run from a clean clone with an empty HOME beside the spare-cell trial: 13 of 13 steps passed in 795 s
power-2.0-macros,2026-12-22,642efab,power,,,,,,,,signoff npdfe --only power on a layout rebuilt from 642efab (same DEF 8410db5f007a as release20-record): 66.867 mW; macros 24.112 mW; BIST clock pins tied low
power-3.0-macros,2026-12-22,56422da,power,,,,,,,,signoff npdfe --only power on a layout rebuilt from 56422da (same DEF 6f069055e1e9 as release30b-record): 68.491 mW; macros 24.489 mW; +0.376 mW at the BIST clock pins (make macro_power)
grt-first-2.0,2026-12-22,642efab,global route,,,,708,,,,first routes of the final tree database (make grt_first_routes): router count 708 tracks on 409 edges; shortest-route map 1491 tracks
grt-first-3.0,2026-12-22,56422da,global route,,,,4457,,,,first routes of the final tree database (make grt_first_routes): router count 4457 tracks on 882 edges; shortest-route map 6159 tracks of which 5056 at the delay-line copies
long-first,2026-12-22,e208209,layout,0.921,0,0.102,0,0,695478,42871,first full pass of npdfe_long with DIE_HEIGHT_npdfe_long = 0 (outline 1814.40 x 1209.60 um from the netlist); utilization 51.0 %; sets the frozen outline
long-dev1,2026-12-22,7260343,layout,0.818,0,0.080,0,0,691490,42845,make TOP=npdfe_long synth place grt_trial gds eco on 8 threads from a clean clone; frozen outline 1796.76 x 1197.84 um; final DEF d0b4315773ef; trial route first-routes overflow 3748; 122 tracks left before the extra passes (make grt_overflow)
grt-first-long,2026-12-22,7260343,global route,,,,3054,,,,first routes of the long-dev1 final tree database (make grt_first_routes): router count 3054 tracks on 1033 edges; shortest-route map 5039 tracks
spare-trial-long1,2026-12-22,8f3140d,spare-cell ECO,0.792,0,0.069,0,0,,,trial change of eco/trial on the npdfe_long consumer layout (final DEF d0b4315773ef on 4 threads): 4 spares of island 02; 0 cells added moved or resized; changed netlist EQUIVALENT; signoff npdfe_long_trial --only frozen equiv rtl timing drc lvs: 13 passed; 1893 s
mutant-90-long,2026-12-22,0ba143f,mutant proof,,,,,,,,make mutant_proofs TOP=npdfe_long MUTANTS="90_long 90_long_block" with the invariants' bind split out: survivor 90 proved by k-induction over npdfe_long in 7 s; 90_long_block failed as it must; 90 and 90_block on npdfe the same (9 s and 8 s)
dev40-1,2026-12-22,69d0c53,sign-off,,,,,,,,make signoff_blocks THREADS=14: the derivative's sub-make inherited the released block's exported layout folder and collided with it; stopped
dev40-2,2026-12-22,ceabac7,sign-off,0.792,0,0.069,0,0,691490,35729,make signoff_blocks THREADS=14 without --record: npdfe and npdfe_auto SIGNOFF PASS; npdfe_long and npdfe_long_auto every check passed but record (no rows yet); every own check and views check passed; 4093 s
release40-record,2026-12-22,9f619d4,sign-off,0.776,0,0.093,0,0,633349,32006,make signoff_blocks THREADS=14 SIGNOFF_FLAGS=--record from a clean clone with empty build and home: SIGNOFF PASS npdfe (29) npdfe_auto (30) npdfe_long (29) npdfe_long_auto (30); frozen PASS both; every own check and views check passed; DEFs 6f069055e1e9 68eb81c91b08 d0b4315773ef 5f9cdd113617; 3848 s; this row gives npdfe's figures
release40-record-long,2026-12-22,9f619d4,sign-off,0.792,0,0.069,0,0,691490,35729,the npdfe_long consumer figures of run release40-record: 73.492 mW; idle 9.1 %; utilization 51.81 %; automotive 73.495 mW hold +0.078 ns at 60 ps; ECO 11 cells (0.03 %)
macro-power-long,2026-12-22,9f619d4,power,,,,,,,,make TOP=npdfe_long macro_power on run release40-record: BIST clock pins 0.1075 mW per coefficient memory and 0.0403 mW per delay-line copy (0.376 mW) of 24.476 mW
release40-bars,2026-12-22,9f619d4,sign-off,0.776,0,0.093,0,0,633349,32006,signoff run --release -j 4 on all four configurations on the release40-record layouts side by side: SIGNOFF PASS npdfe (30) npdfe_auto (31) npdfe_long (30) npdfe_long_auto (31); record 20 of 20 each; 2251 2282 2552 2504 s
ci40,2026-12-22,e7df6f9,continuous integration,,,,,,,,.ci/run from a clean clone with an empty HOME beside the release bars: 20 of 20 steps passed in 883 s (both blocks side by side)
citest2,2026-12-22,6fbaed8,continuous integration,,,,,,,,make ci THREADS=6 from a clean clone beside run release40-record: 20 of 20 passed in 923 s; a first try at 9f619d4 failed the derivative's equivalence and early sign-off (its steps took the released block's exported layout folder)
ci40b,2026-12-22,e82c865,continuous integration,,,,,,,,.ci/run from a clean clone with an empty HOME: 20 of 20 steps passed in 552 s (both blocks side by side)
fast-probe,2026-12-22,9f619d4,timing probe,-0.47,-27.63,,,,,,the released block's routed layout of run release40-record timed with clk at 6.25 ns and its bounds at 6.25 ns: clk WNS -0.46 ns (predictor product and partial sum; bank products; accumulators) and the hresetn crossing -0.47 ns
fast-synth1,2026-12-22,ba28066,synthesis,0.02,,,,,502039,32458,the speed grade synthesized at 6.25 ns; 32458 cells against 32085 at 7.5 ns; met with 0.02 ns by the estimate of the layout
fast-place1,2026-12-22,ba28066,placement,0.138,0,,,,605496,,first placement at 6.25 ns with the released scripts; utilization 48.9 %; ideal clocks
fast-flow1,2026-12-22,ba28066,global route,-0.417,-0.417,,0,,,,first pass at 6.25 ns: clock tree -0.484 ns (hresetn into its synchronizer -0.48 ns; rst_n to its synchronizer -0.26 ns; rst_n to the bypass multiplexers -0.13 ns); stopped at the global route's bar
fast-flow3,2026-12-22,ec2d784,detailed route,0.033,0,0.093,0,0,,,reset synchronizers beside their pins and an hclk branch for u_rst_xh; hclk insertion 1.23 ns without the branch; ECO setup +0.015 ns; the synchronizer's D on the port net
fast-t1,2026-12-22,ec2d784,sign-off timing,0.011,0,0.065,,,,,signoff --only slack electrical clocks constrained sdc exceptions on fast-flow3: slack passed; electrical failed port_buffers (hresetn meets logic with no buffer)
fast-flow6,2026-12-22,ec2d784,clock tree,-0.122,-0.207,0.100,,,,,the hresetn synchronizer's own sg13g2_buf_4 fed from the port net: hresetn -0.111 ns at a mean hclk arrival of 0.91 ns
fast-cts-buffers,2026-12-22,ec2d784,clock tree,-0.149,-0.149,0.104,,,,,clock tree without sg13g2_buf_2 (-0.149 ns) and with sg13g2_buf_4 and buf_8 leaves (-0.102 ns): no gain on the hresetn path; dropped
fast-cts-clknets,2026-12-22,ec2d784,clock tree,-8.214,-123.064,,,,,,hclk tree built alone first with -clk_nets and clk on its trunk's net: the clk tree was left unbuilt behind its gates (insertion 11.8 ns); dropped
fast-flow7,2026-12-22,ec2d784,clock tree,-0.044,-0.420,0.100,,,,,the hresetn synchronizer's first stage on sg13g2_sdfbbp_1: hresetn -0.032 ns; a macro read -0.04 ns before routing
fast-crossing-buffer,2026-12-22,ec2d784,clock tree,-0.038,-0.408,0.100,,,,,the synchronizer's buffer as sg13g2_buf_1 (-0.038 ns) sg13g2_buf_2 (-0.047 ns) sg13g2_buf_8 (-0.057 ns); buf_1 kept
fast-cts-noinsertion,2026-12-22,ec2d784,clock tree,-0.038,-0.392,0.100,,,,,hclk rebuilt without balancing against its gates: hresetn -0.02 ns but hclk spread 0.88 ns over the 0.6 ns skew target; dropped
fast-flow8,2026-12-22,ec2d784,eco,-0.021,,0.096,,0,,,routed setup -0.001 ns (hresetn); the automotive ECO stopped on its setup rule; which now stops only on a miss worse than the consumer's
fast-t2,2026-12-22,ec2d784,sign-off timing,-0.024,-0.024,0.061,,,,,signoff --only slack on fast-flow8: 1 of 10296 endpoints misses; hresetn into its synchronizer
fast-t3,2026-12-22,ec2d784,sign-off timing,-0.021,-0.021,0.052,,,,,hclk root buffer beside the pin: hresetn -0.021 ns at sign-off (listed miss after three attempts); every other path meets
dev50-1,2026-12-22,ec2d784,sign-off,-0.021,-0.021,0.052,0,0,,,make signoff TOP=npdfe_fast from a clean clone on 10 threads: same DEFs as the local build on 8 (8ce79068b454 and 9e0c4c719059); the bench check failed its item dut (npdfe_fast under a wrapper); so the speed grade is now built as module npdfe; stopped
fast-fn2,2026-12-22,cfb1057,sign-off function,,,,,,,,signoff --only lock design bench coverage mutants: bench 13 of 16 items with three runs open; coverage and mutants stop at the first failing run; open with the rows of tb/pending
fast-views1,2026-12-22,8f15a5d,views,,,,,,,,views of the consumer revision named npdfe_fast from a sign-off run of the layout: views_check within 4.6 ps setup and 1.9 ps hold in both modes
mutant-97,2026-12-22,52ac654,mutant proof,,,,,,,,make mutant_proofs MUTANTS=99 99_set and the derivative's pair: survivor 97 proved by induction over each top in 4 s; the must-fail copies fail; the sequencer reset unit test fails on both mutant copies
bench-fast-phase,2026-12-22,ec2d784,testbench,,,,,,,,the released bench at 6.25 ns with other hclk phases and periods: rst_clk passes at 0.5 to 0.8 ns; rst_taps passes with hclk at 9.9 ns; all 12 runs at phase 0.8 pass but rst_taps (read sweep)
rebuild-released,2026-12-22,ec2d784,detailed route,,,,,,,,npdfe and npdfe_long rebuilt with the speed grade's scripts and constraints: DEFs 6f069055e1e9 68eb81c91b08 d0b4315773ef 5f9cdd113617 as released
dev50-2,2026-12-22,cfb1057,sign-off,-0.021,-0.021,0.052,0,0,,,make signoff TOP=npdfe_fast from a clean clone as the release run: power and IR could not find the workload run named test=workload (the speed grade's is test=workload with period_ns=6.25); stopped; every other check as in release50-record
release50-record,2026-12-22,362b44c,sign-off,-0.021,-0.021,0.052,0,0,634550,32379,make TOP=npdfe gds eco; make TOP=npdfe_long gds eco; make signoff TOP=npdfe_fast SIGNOFF_FLAGS=--record from a clean clone on 14 threads; 1976 s; released DEFs 6f069055e1e9 68eb81c91b08 d0b4315773ef 5f9cdd113617; speed grade f4c73e718545 23250de14043; SIGNOFF OPEN npdfe_fast (24 passed) and npdfe_fast_auto (25 passed) with the rows of tb/pending; 82.26 mW; own checks and views passed
ci50,2026-12-22,bfa6d13,continuous integration,,,,,,,,.ci/run from a clean clone with an empty HOME beside the release bars: 27 of 27 steps passed in 642 s (three blocks side by side; the speed grade's function check OPEN with its listed items)
release50-bars,2026-12-22,362b44c,sign-off,-0.021,-0.021,0.052,0,0,634550,32379,signoff run --release -j 3 on npdfe_fast and npdfe_fast_auto on the release50-record layouts side by side: SIGNOFF FAIL on the open items alone (bench coverage mutants gatesim slack); 25 and 26 passed; record 20 of 20 each; about 2200 s
ci50b,2026-12-22,9df8e4f,continuous integration,,,,,,,,.ci/run from a clean clone with an empty HOME: 27 of 27 steps passed in 648 s (three blocks side by side)
dev51-1,2026-12-23,4dd90a3,sign-off,0.040,0,0.052,0,,,,make signoff of the three blocks on 4 threads each with MU_P held for the slot and the hresetn bound with the mean hclk arrival: every slack item passed (the speed grade's listed slack row then had nothing under it); a dry run of make signoff_blocks started second sign-off runs into the same folders (recursive make lines run under -n) and overwrote the derivative's automotive run; stopped
mu-p-old,2026-12-23,a7d4cbc,testbench,,,,,,,,phase run with the mu_p_change case on the predictor of release 5.0: fails at symbol 103 (expected 0x50fc got 0x50fb) after a MU_P load at the end of slot cycle 1; same on npdfe_long and at 6.25 ns; passes with the held MU_P on all three blocks
fast-fn3,2026-12-23,6adda16,sign-off function,,,,,,,,signoff --only lock design bench coverage mutants gatesim on npdfe_fast with the testbench's clock-derived timing: bench 16 of 16; coverage 99.3 % lines 98.4 % branches; mutants 30 of 30 and 18 of 20; gatesim 24 of 24
eco-stop,2026-12-23,129ea36,ECO,-4.973,,0.106,,,,,make TOP=npdfe eco_stop_check: out_data[0] bounded to 1.0 ns; the stage stopped with setup WNS -4.973 ns; on a copy of eco.tcl without the setup stop the check failed (the stage kept its database); the release 5.0 rule also stopped here because the ECO left the path a fraction worse than the consumer's
release51-record,2026-12-23,6adda16,sign-off,0.040,0,0.063,0,0,633516,32458,make signoff_blocks THREADS=15 SIGNOFF_FLAGS=--record from a clean clone: SIGNOFF PASS npdfe npdfe_auto npdfe_long npdfe_fast npdfe_fast_auto; npdfe_long_auto ended by out of memory after 1305 s (not signed off); DEFs 7192c0fa2eef 1c41eaeffee7 122238ccd9e5 58bcb65d27de 0fbcced4a4b6 acb196914d0a; views check of npdfe_fast fails (21.1 ps setup against 15 ps)
fast-views52,2026-12-23,42e0790,route,0.175,0,,0,,,,npdfe_fast laid out again from the clock-tree stage with the port buffer at scan_in[7] (THREADS=5 as each block of the release); signoff --only parasitics and make views views_check (func): largest difference 4.3 ps setup 2.0 ps hold (tolerance 15 and 10); npdfe from the clock-tree stage with a port buffer at hresetn: route WNS +0.825 ns
rst-taps52,2026-12-23,0def8dc,testbench,,,,,,,,rst_taps with the read sweep one hclk period longer: passes on npdfe (21 rounds) npdfe_long (21) and npdfe_fast (28)
long51-rerun,2026-12-23,6adda16,sign-off,0.426,0,0.063,0,0,696494,35924,make signoff TOP=npdfe_long THREADS=5 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record alone in the clean clone of release51-record on its layouts (DEFs 122238ccd9e5 58bcb65d27de): SIGNOFF PASS npdfe_long (29) and npdfe_long_auto (30; hold +0.083); every own check passed; views check within 6.6 ps setup 3.3 ps hold; 4511 s
release52-record,2026-12-23,cb58acc,sign-off,0.041,0,0.063,0,0,635359,31986,make signoff_blocks THREADS=15 SIGNOFF_FLAGS=--record from a clean clone (sign-off runs three at a time): SIGNOFF PASS on all six revisions and every own check passed; DEFs 31356d8bf7f8 f6e7538821d3 122238ccd9e5 58bcb65d27de 4b62cf608454 e39003b5c7b1; views within 6.6 ps setup 3.4 ps hold (speed grade 4.4 and 2.0); 11307 s
ci52,2026-12-23,cee241a,CI,,,,,,,,.ci/run on a clean clone with an empty home folder beside the release run: 27 passed 0 failed; 1124 s
release52-bars,2026-12-23,cb58acc,sign-off,0.041,0,0.063,0,0,,,signoff run --release -j 5 on each of the six revisions in the clone of release52-record after that run (three at a time; own output folders): SIGNOFF PASS on all six (30 consumer and 31 automotive checks passed; recorded figures compared)
