run,stage,clock,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,rtl,record
trial-1,synth,core,-24,,,,,34726,141819,2243e28 with the tap side uncommitted,synth_size.rst
trial-1,place,core,-72.5,-4371,,,,,,2243e28 with the tap side uncommitted,place_first.rst
trial-1b,place,core,-49.8,-1259,,,,,,2243e28 with the tap side uncommitted,place_first.rst
trial-2,synth,core,-21,,,,,34648,139073,2243e28 with the tap side uncommitted,place_first.rst
trial-2,place,core,14.6,0,18.3,,,,,2243e28 with the tap side uncommitted,place_first.rst
trial-2,place,half,25.8,0,,,,,,2243e28 with the tap side uncommitted,place_first.rst
place-3,synth,core,-22,,,,,34834,139928,332f3bd (inverter edits b87941f6),synth_size.rst
place-3,floorplan,,,,,,,53209,,332f3bd (inverter edits b87941f6),floorplan_fit.rst
place-3,place,core,-15.4,-345,15.5,2,,38243,149179,332f3bd (inverter edits b87941f6),place_first.rst
place-3,place,half,-40.0,,,,,,,332f3bd (inverter edits b87941f6),place_first.rst
place-3,place,quarter,136.9,0,,,,,,332f3bd (inverter edits b87941f6),place_first.rst
place-3,place,hclk,1156.8,0,,,,,,332f3bd (inverter edits b87941f6),place_first.rst
place-3,place,tap_clk,1032.1,0,,,,,,332f3bd (inverter edits b87941f6),place_first.rst
place-4,synth,core,-25,,,,,29424,101238,206a654 (BIN_LANES = 1),synth_size.rst
place-4,floorplan,,,,,,,45009,,206a654 (BIN_LANES = 1),floorplan_fit.rst
place-4,place,core,2.7,-1532,18.2,7,,32384,108591,206a654 (BIN_LANES = 1),place_first.rst
place-4,place,half,-72.3,,,,,,,206a654 (BIN_LANES = 1),place_first.rst
place-4,place,quarter,222.1,0,,,,,,206a654 (BIN_LANES = 1),place_first.rst
place-4,place,hclk,1166.9,0,,,,,,206a654 (BIN_LANES = 1),place_first.rst
place-4,place,tap_clk,1085.5,0,,,,,,206a654 (BIN_LANES = 1),place_first.rst
place-5,synth,core,-25,,,,,29388,100692,138d0ad (BIN_LANES = 1),synth_size.rst
place-5,floorplan,,,,,,,44981,,138d0ad (BIN_LANES = 1),floorplan_fit.rst
place-5,place,core,-15.0,-235,11.0,7,,32315,107540,138d0ad (BIN_LANES = 1),place_first.rst
place-5,place,half,-29.2,,,,,,,138d0ad (BIN_LANES = 1),place_first.rst
place-5,place,quarter,236.7,0,,,,,,138d0ad (BIN_LANES = 1),place_first.rst
place-5,place,hclk,1124.1,0,,,,,,138d0ad (BIN_LANES = 1),place_first.rst
place-5,place,tap_clk,1021.3,0,,,,,,138d0ad (BIN_LANES = 1),place_first.rst
ci-98d36d7,place,core,-15.0,-235,11.0,7,,32315,107540,98d36d7 (clean checkout),ci_first.rst
ci-98d36d7,place,half,-29.2,,,,,,,98d36d7 (clean checkout),ci_first.rst
cts-trial,cts,core,-74.8,-2292,,,,33946,,98d36d7 (stock tree),cts_trial.rst
cts-trial,global route,core,-62.0,-2119,,9,,,,98d36d7 (stock tree),cts_trial.rst
cts-1,cts,core,-97.1,,,,,,,138d0ad (macros on register leaves),clock_route.rst
cts-1,cts,half,-41.4,,,,,,,138d0ad (macros on register leaves),clock_route.rst
cts-2,cts,core,12.7,0,13.7,,,,,138d0ad (macros as tree sinks),clock_route.rst
cts-3,cts,core,12.5,0,14.5,,,,,138d0ad (macro leaves),clock_route.rst
cts-4,cts,core,17.4,0,18.4,,,,,138d0ad (north row mirrored),clock_route.rst
cts-4,grt,core,5.9,0,,0,,,,138d0ad (north row mirrored),clock_route.rst
route-4,route,,,,,0,2384,,,138d0ad (north row mirrored),clock_route.rst
route-5,route,core,9.8,0,19.2,0,0,33527,124568,138d0ad (register file view obstructed),clock_route.rst
signoff-1,signoff,core,,,,,,,,138d0ad (route-5; ir failed),signoff_first.rst
route-6,route,core,19.3,0,27.4,0,0,,,4d4d375 (first grid),power_grid.rst
route-7,route,core,9.4,0,24.0,0,0,33489,125009,4d4d375 (mesh grid),power_grid.rst
ir-2,ir,,,,,,,,,4d4d375 (route-7; VDD 1.53% VSS 1.53%; 180.1 mW),power_grid.rst
ci-0cfeeba,route,core,9.4,0,24.0,0,0,33489,125009,0cfeeba (clean checkout; DEF equal to route-7),ci_route.rst
signoff-3,signoff,core,17.5,0,1.2,0,0,20336,121840,4d4d375 (route-7; all judged checks pass; no record row),signoff_final.rst
signoff-4,signoff,core,17.5,0,1.2,0,0,20336,121840,4d4d375 (route-7; SIGNOFF PASS with --record),signoff_final.rst
drc-2,drc,,,,,,0,,,4d4d375 (route-7 GDS; seed 2; 98 windows),drc_seeds.rst
drc-3,drc,,,,,,0,,,4d4d375 (route-7 GDS; seed 3; 98 windows),drc_seeds.rst
drc-4,drc,,,,,,0,,,4d4d375 (route-7 GDS; seed 4; 98 windows),drc_seeds.rst
drc-5,drc,,,,,,0,,,4d4d375 (route-7 GDS; seed 5; 257 of 486 windows with the four before),drc_seeds.rst
hold-1,cts,core,,,,,,,,4d4d375 (route-7 placement; delay cells freed; 10,071 hold cells after the tree),closure.rst
hold-2,cts,core,,,,,,,,4d4d375 (route-7 placement; clusters of 64; 9,970 hold cells),closure.rst
hold-3,cts,core,,,,,,,,4d4d375 (route-7 placement; margin 5 ps; 3,868 hold cells),closure.rst
hold-4,cts,core,,,,,,,,4d4d375 (route-7 placement; margin 0 ps; 3,834 hold cells),closure.rst
cts-5,cts,core,,,,,,,,gated RTL with nested delay-line gate (core latency 363.8-383.4 ps),closure.rst
cts-6,cts,core,-141.8,,,,,,,as cts-5 with gate copies (latency 366.9-384.4 ps; capture enable late),closure.rst
cts-7,cts,core,,,,,,,,8c8e3d7 (delay-line gate beside the unit gate; latency 318.7-342.5 ps),closure.rst
route-8,route,core,8.1,0,6.8,0,0,32909,,8c8e3d7 (12,195 hold cells; sign-off slack only: setup SS +8.1 hold FF +6.8),closure.rst
route-9,route,core,,,,0,0,32697,,8c8e3d7 (chains by leaf; 8,704 hold cells),closure.rst
route-10,route,core,9.6,0,5.9,0,0,32453,,8c8e3d7 (no padding; 4,151 hold cells; tap_clk port 62.7 ps),closure.rst
signoff-5,signoff,core,,,,,,,,8c8e3d7 (route-10; stopped: electrical and equiv failed),closure.rst
route-11,route,core,,,,0,0,,,8c8e3d7 (port buffer at the port; 7 tap-buffer tree pins at 68.9 ps),closure.rst
route-12,route,core,9.2,0,6.6,0,0,32447,105844,8c8e3d7 (4,104 hold cells; all own checks pass),closure.rst
idle-1,power,,,,,,,,,4d4d375 (route-7; idle interval before the burst; 161.1 mW),closure.rst
idle-2,power,,,,,,,,,4d4d375 (route-7; idle interval after the burst; 161.1 mW),closure.rst
eco-13,route,core,,,7.2,,0,,,8c8e3d7 (route-12 routed layout; repair on OpenROAD extraction; -2.2 ps before; 1,318 cells),closure.rst
route-13,route,core,,,,0,0,32467,106153,dbba79f (clean checkout; make signoff; 4,440 hold cells; all own checks pass),closure.rst
signoff-7,signoff,core,,,,,,,,dbba79f (route-13; electrical failed: two hold cells 378.5 and 375.5 ps slew at SS; stopped),closure.rst
idle-3,power,,,,,,,,,dbba79f (route-13; idle interval before the burst; 18.3 mW),closure.rst
idle-4,power,,,,,,,,,dbba79f (route-13; idle interval after the burst; 18.3 mW),closure.rst
eco-14,route,core,,,7.2,,0,,,dbba79f (route-13 routed layout; slew limit 130 ps alone; one delay cell still 381.9 ps at SS),closure.rst
eco-15,route,core,12.4,,8.0,,0,,,dbba79f (route-13 routed layout; slow delay cells buffered; no pin over 320 ps at SS),closure.rst
route-14,route,core,,,8.0,0,0,32468,106175,3545c24 (clean checkout; make signoff; 4,461 hold cells; all own checks pass),closure.rst
signoff-8,signoff,core,12.4,0,8.0,0,0,19316,106175,3545c24 (route-14; SIGNOFF PASS with --record; lock not compared outside the project folder),closure.rst
idle-5,power,,,,,,,,,3545c24 (route-14; idle interval before the burst; 18.3 mW),closure.rst
idle-6,power,,,,,,,,,3545c24 (route-14; idle interval after the burst; 18.3 mW),closure.rst
handoff-2,handoff,,,,,,,,,3545c24 (route-14; views in 303 s; LEF model and netlist checks pass; 8 of 8 bad views fail),handoff.rst
release-1,signoff,core,12.4,0,8.0,0,0,19316,106175,94c4a31 (route-14; --release; SIGNOFF PASS 29 passed; lock and record compared),release_1_0.rst
drc-6,drc,,,,,,0,,,3545c24 (route-14 GDS; seed 2; 98 windows),drc_seeds.rst
drc-7,drc,,,,,,0,,,3545c24 (route-14 GDS; seed 3; 196 of 486 windows with release-1 and drc-6),drc_seeds.rst
route-15,route,core,,,8.0,0,0,32468,106175,7a06eba (make final THREADS=8 in this checkout: release 1.0 rebuilt as the ECO's start; routed hold repair +8.04 ps in the flow's timing),eco1.rst
eco1-1,route,core,,,,0,0,,,6327dca (ECO 1 with setup repair on the touched nets; removed two reset-tree buffers on placement estimates; superseded),eco1.rst
eco1-2,route,core,,,,0,0,,,6327dca (ECO 1 without setup repair; tap_ready cone on the port net; superseded),eco1.rst
signoff-9,signoff,core,,,,,,,,6327dca (eco1-2; design failed on a bind in the top-level bench; stopped),eco1.rst
signoff-10,signoff,core,,,,,,,,51162de (eco1-2; electrical failed: tap_ready meets logic without a buffer; stopped),eco1.rst
eco1-3,route,core,,,7.5,0,0,32468,106187,fecadf2 (ECO 1 on route-15: 45 cells added 33 removed 0 moved 431 nets rerouted; all own checks pass),eco1.rst
slack-15,slack,core,12.4,0,8.0,,,,,7a06eba (route-15 timed alone; equals route-14's signoff-8),eco1.rst
signoff-11,signoff,core,12.8,0,7.5,0,0,19317,106187,fecadf2 (eco1-3; SIGNOFF PASS with --record; 29 passed; frozen goals met),eco1.rst
idle-7,power,,,,,,,,,fecadf2 (eco1-3; idle interval before the burst; 18.35 mW),eco1.rst
idle-8,power,,,,,,,,,fecadf2 (eco1-3; idle interval after the burst; 18.35 mW),eco1.rst
handoff-3,handoff,,,,,,,,,01fc915 (eco1-3; LEF model and netlist checks pass; 8 of 8 bad views fail),handoff.rst
drc-8,drc,,,,,,0,,,fecadf2 (eco1-3 GDS; seed 21; 98 windows),drc_seeds.rst
drc-9,drc,,,,,,0,,,fecadf2 (eco1-3 GDS; seed 24; 213 of 486 windows with signoff-11's default draw and drc-8),drc_seeds.rst
release-2,signoff,core,12.8,0,7.5,0,0,19317,106187,01fc915 (eco1-3; --release; SIGNOFF PASS 30 passed; lock and record compared),eco1.rst
drc-10,drc,,,,,,,,,01fc915 (eco1-3 GDS; seed 31; stopped unfinished at the end of the session),drc_seeds.rst
drc-11,drc,,,,,,,,,01fc915 (eco1-3 GDS; seed 34; stopped unfinished at the end of the session),drc_seeds.rst
signoff-12,signoff,core,12.8,0,7.5,0,0,19317,106187,624a16e (clean checkout; make signoff THREADS=8; SIGNOFF PASS 29 passed; record 21 of 21; GDS content equal to eco1-3),eco1.rst
ci-time-1,ci,,,,,,,,,624a16e (clean clone; make ci stage by stage at THREADS=8; 2079 s; all 15 stages pass),ci_time.rst
ci-time-2,ci,,,,,,,,,afcb5e0 with the parallel CI stages uncommitted (clean clone; .ci/run; 1253 s; CI PASS 15 stages; coverage 100% and 100%),ci_time.rst
drc-12,drc,,,,,,0,,,624a16e (signoff-12 GDS; seed 31; 98 windows),drc_seeds.rst
drc-13,drc,,,,,,0,,,624a16e (signoff-12 GDS; seed 34; 98 windows),drc_seeds.rst
compact-1,grt,core,2.3,,5.0,0,,,104523,8945e6b scripts before commit (die 255.258 x 170.100; channel share 0.5; density 86.8% fails the floorplan check),compact.rst
compact-2,grt,core,7.2,,4.3,0,,,104976,8945e6b scripts before commit (die 255.258 x 170.100; share 0.6; density 81.5%),compact.rst
compact-3,route,core,,,,0,0,19058,103016,8945e6b (die 255.150 x 170.100 = 43401 um2; share 0.6; routed; make compact THREADS=4),compact.rst
compact-checks-1,checks,,,,,,,,,8945e6b (compact-3; make compact-checks; all pass),compact.rst
drc-14,drc,,,,,,,,,624a16e (signoff-12 GDS; seed 58; stopped: disk full),drc_seeds.rst
drc-15,drc,,,,,,,,,624a16e (signoff-12 GDS; seed 61; stopped: disk full),drc_seeds.rst
drc-16,drc,,,,,,,,,624a16e (signoff-12 GDS; seed 68; stopped: disk full),drc_seeds.rst
drc-17,drc,,,,,,,,,624a16e (signoff-12 GDS; seed 80; stopped: disk full),drc_seeds.rst
signoff-13,signoff,,,,,,,,,8945e6b (compact-3; stopped after 776 s: disk full),compact.rst
signoff-14,signoff,,,,,,,,,8945e6b (compact-3; stopped by hand to add --record),compact.rst
drc-18,drc,,,,,,0,,,624a16e (signoff-12 GDS; seed 58; 98 windows),drc_seeds.rst
drc-19,drc,,,,,,0,,,624a16e (signoff-12 GDS; seed 61; 98 windows),drc_seeds.rst
drc-20,drc,,,,,,0,,,624a16e (signoff-12 GDS; seed 68; 98 windows),drc_seeds.rst
drc-21,drc,,,,,,0,,,624a16e (signoff-12 GDS; seed 80; 98 windows),drc_seeds.rst
signoff-15,signoff,core,13.1,0,7.5,0,0,19058,103016,8945e6b (compact-3; --record; SIGNOFF PASS 28 passed; IR 0.52%; 58.3 mW),compact.rst
ci-compact-1,ci,,,,,,0,,,9f6fe95 (.ci/run in a clean clone; 17 stages passed; 1006 s; compact layout),ci_time.rst
drc-22,drc,,,,,,0,,,624a16e (signoff-12 GDS; seed 26; 98 windows),drc_seeds.rst
drc-23,drc,,,,,,0,,,624a16e (signoff-12 GDS; seed 84; 98 windows),drc_seeds.rst
drc-24,drc,,,,,,0,,,624a16e (signoff-12 GDS; seed 30; 98 windows),drc_seeds.rst
drc-25,drc,,,,,,0,,,624a16e (signoff-12 GDS; seed 49; 368 of 486 windows with the draws before),drc_seeds.rst
ci-verify-1,ci,,,,,,,,,659481b (make ci THREADS=8 CI_CORES=11 in a clean clone; 17 stages passed; 1815 s with sign-off items at -j 1),ci_time.rst
handoff-4,handoff,,,,,,,,,528c5eb (compact-3; LEF model and netlist checks pass; cases not run),handoff.rst
congestion-1,grt,,,,,24,,,,3acc9d8 (compact-3 global route by region; inverter region 6 to 17 gcells over against route-15),compact.rst
idle-9,power,,,,,,,,,3acc9d8 (compact-3; idle interval before the burst; 18.41 mW),compact.rst
idle-10,power,,,,,,,,,3acc9d8 (compact-3; idle interval after the burst; 18.42 mW),compact.rst
handoff-5,handoff,,,,,,,,,37501ce (compact-3 views rebuilt; LEF model and netlist checks pass; 8 of 8 bad views fail their check),handoff.rst
signoff-16,signoff,core,13.1,0,7.5,0,0,19058,103016,3acc9d8 (make signoff THREADS=4 SIGNOFF_JOBS=8 in a clean clone with empty HOME; compact-3 rebuilt byte for byte; compact-checks pass; SIGNOFF PASS 27 passed; lock N/A outside the project folder; record unchanged; 101 min),compact.rst
release-3,signoff,core,13.1,0,7.5,0,0,19058,103016,ad3e6a2 (signoff run signoff/bpp_compact.toml --release -j 8 in the project folder; SIGNOFF PASS 29 passed; lock 3 of 3; record 21 of 21; nothing open; 58 min),compact.rst
drc-26,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 35; 94 windows),drc_seeds.rst
drc-27,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 26; 94 windows),drc_seeds.rst
drc-28,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 28; 94 windows),drc_seeds.rst
drc-29,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 7; 94 windows),drc_seeds.rst
drc-30,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 58; 94 windows),drc_seeds.rst
drc-31,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 43; 94 windows),drc_seeds.rst
drc-32,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 4; 94 windows),drc_seeds.rst
drc-33,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 49; 94 windows),drc_seeds.rst
drc-34,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 30; 94 windows),drc_seeds.rst
drc-35,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 16; 94 windows),drc_seeds.rst
drc-36,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 87; 94 windows),drc_seeds.rst
drc-37,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 18; 94 windows),drc_seeds.rst
drc-38,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 89; 94 windows),drc_seeds.rst
drc-39,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 1; 94 windows),drc_seeds.rst
drc-40,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 95; 94 windows),drc_seeds.rst
drc-41,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 44; 94 windows),drc_seeds.rst
drc-42,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 88; 94 windows),drc_seeds.rst
drc-43,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 45; 94 windows),drc_seeds.rst
drc-44,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 22; 94 windows),drc_seeds.rst
drc-45,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 85; 94 windows),drc_seeds.rst
drc-46,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 101; 94 windows),drc_seeds.rst
drc-47,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 61; 94 windows),drc_seeds.rst
drc-48,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 100; 94 windows),drc_seeds.rst
drc-49,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 37; 94 windows),drc_seeds.rst
drc-50,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 6; 94 windows),drc_seeds.rst
drc-51,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 41; 94 windows),drc_seeds.rst
hold-gap-1,timing,core,,,0.51,,,,,ad3e6a2 (compact-3 routed database; func FF with sign-off's FF parasitics),compact.rst
hold-gap-2,timing,core,,,0.51,,,,,ad3e6a2 (compact-3 routed database; func FF with the flow's library versions only),compact.rst
hold-gap-3,timing,core,,,0.51,,,,,ad3e6a2 (compact-3 routed database; func FF path report of the worst hold endpoint),compact.rst
layout-recheck-1,checks,core,8.04,,0.51,,0,,,ad3e6a2 (compact-3 routed database; the four layout check sessions with named library files),compact.rst
layout-recheck-2,checks,core,9.14,,6.61,,,,,fecadf2 (release 1.1 routed database eco1-3; the four layout check sessions with named library files),compact.rst
drc-52,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 11; 94 windows),drc_seeds.rst
drc-53,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 5; 94 windows),drc_seeds.rst
drc-54,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 34; 94 windows),drc_seeds.rst
drc-55,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 64; 94 windows),drc_seeds.rst
drc-56,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 127; 94 windows),drc_seeds.rst
drc-57,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 146; 94 windows),drc_seeds.rst
drc-58,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 148; 94 windows),drc_seeds.rst
drc-59,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 157; 94 windows),drc_seeds.rst
drc-60,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 165; 94 windows),drc_seeds.rst
drc-61,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 42; 94 windows),drc_seeds.rst
drc-62,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 177; 94 windows),drc_seeds.rst
drc-63,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 198; 94 windows),drc_seeds.rst
drc-64,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 140; 94 windows),drc_seeds.rst
drc-65,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 151; 94 windows),drc_seeds.rst
drc-66,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 161; 94 windows),drc_seeds.rst
drc-67,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 189; 94 windows),drc_seeds.rst
drc-68,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 236; 94 windows),drc_seeds.rst
drc-69,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 328; 94 windows),drc_seeds.rst
drc-70,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 3; 94 windows),drc_seeds.rst
drc-71,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 15; 94 windows),drc_seeds.rst
drc-72,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 17; 94 windows),drc_seeds.rst
drc-73,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 82; 94 windows),drc_seeds.rst
drc-74,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 102; 94 windows),drc_seeds.rst
drc-75,drc,,,,,,0,,,ad3e6a2 (compact-3 GDS; seed 106; 94 windows),drc_seeds.rst
eco2-1,eco,core,-22.2,,0.5,0,0,,,03e1e3a work tree (compact-3 + ECO 2 with every new load on the register's own net: the core reset's root net drove 1 buffer and 4 new loads; flow layout check func SS -22.2 ps at u_correlator's unit gate enable; repeated once by make eco2 before the tree taps were switched on),eco2.rst
eco2-2,eco,core,8.3,,0.5,0,0,,,03e1e3a work tree (tree taps; edits and hold repair by hand at 4 threads; the first hold repair ran without -hold_missed_only and was stopped at 3314 cells; again with it: 4 cells; flow layout check),eco2.rst
eco2-3,eco,core,7.7,,0.5,0,0,19065,103088,03e1e3a (make eco2 THREADS=8: 106 cells added 37 removed 207 nets rerouted; 3 hold cells; flow layout check; DEF sha256 ff627d5b),eco2.rst
eco2-checks-1,checks,,,,,,,,,03e1e3a (eco2-3; make -j 4 eco2-checks; every check passes; frozen table matches),eco2.rst
eco2-slack-1,signoff,core,12.7,,7.5,,,,,03e1e3a (eco2-3; signoff --only slack and electrical; both pass),eco2.rst
eco2-bench-1,bench,,,,,,,,,491df3c (signoff --only lock design bench on the patched copy: 16 of 16; the two new cases fail on release 2.0's RTL in the simulator),eco2.rst
eco2-function-1,mutants,,,,,,,,,930888b (signoff --only coverage and mutants: lines and branches 100%; 29 of 30 and 19 of 20 mutants caught; the two survivors of release 2.0),eco2.rst
idle-11,power,,,,,,,,,9cfa8f1 (eco2-3; make eco2-idle-power; idle before the burst 18.43 mW),eco2.rst
idle-12,power,,,,,,,,,9cfa8f1 (eco2-3; make eco2-idle-power; idle after the burst 18.43 mW),eco2.rst
ci-eco2-1,ci,,,,,,0,,,9cfa8f1 (.ci/run in a clean clone with an empty home; 19 stages passed; 724 s; beside signoff-17; ECO DEF byte for byte eco2-3's),eco2.rst
signoff-17,signoff,core,12.7,0,7.5,0,0,19065,103088,930888b (make signoff THREADS=8 SIGNOFF_JOBS=8 in a clean clone with empty HOME; compact-3 and eco2-3 rebuilt byte for byte; eco2-checks pass; SIGNOFF PASS 28 passed; lock N/A outside the project folder; 19 figures recorded; 54 min),eco2.rst
release-4,signoff,core,12.7,0,7.5,0,0,19065,103088,3c2ab7f (signoff run signoff/bpp_eco2.toml --release -j 8 in the project folder; SIGNOFF PASS 30 passed; lock 3 of 3; frozen 6 of 6; goals 8 of 8; record 21 of 21; nothing open; 34 min),eco2.rst
handoff-6,handoff,,,,,,,,,3c2ab7f (eco2-3 views; LEF model and netlist checks pass against signoff-17's report; 8 of 8 bad views fail their check),handoff.rst
probe-1,timing,,,,,,,,,3c2ab7f (simulator on a scratch copy of the patched RTL with printing probes; test=status_snapshot taps workload and workload at two lanes; figures of the interface guide and the specification),doc_figures.rst
ci-eco2-2,ci,,,,,,0,,,22d7ad5 (.ci/run in a clean clone with an empty home at the landing commit; 19 stages passed; 680 s with nothing beside it),eco2.rst
