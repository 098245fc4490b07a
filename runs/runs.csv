run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
base-place-1,2026-12-25,placement,33.4,0.0,-9.8,,,9630.2
base-cts-1,2026-12-25,clock tree,18.5,0.0,9.7,,,10198.7
m9p108-cts-1,2026-12-25,clock tree,21.2,0.0,9.6,,,10217.4
base-grt-1,2026-12-25,clock tree (global route stopped),41.0,0.0,9.6,,,11841.9
base-grt-2,2026-12-25,clock tree (global route stopped),0.4,0.0,9.5,,,11843.9
base-place-3,2026-12-25,placement,17.7,0.0,-12.0,,,11182.8
upright-pa-1,2026-12-25,placement (pin access passed),,,,,,
base-place-4,2026-12-25,placement,82.3,0.0,-12.2,,,11190.1
base-cts-3,2026-12-25,clock tree,57.1,0.0,8.7,,,11835.5
base-grt-3,2026-12-25,global route,8.2,0.0,8.0,0,,11856.0
base-route-1,2026-12-25,detailed route (stopped at iteration 8),,,,0,3598,11856.0
upright-place-1,2026-12-25,placement (all macros upright),75.9,0.0,-12.6,,,11191.2
upright-cts-1,2026-12-25,clock tree,49.3,0.0,9.8,,,11835.8
upright-grt-1,2026-12-25,global route,16.9,0.0,9.9,0,,11855.0
upright-route-1,2026-12-25,detailed route (out of memory in the stubborn-tile pass),,,,0,31,11855.0
signoff-1,2026-12-25,sign-off (GDS; SIGNOFF FAIL: drc; open: ir clocks electrical),51.7,0.0,2.0,0,0,11855.0
layout2-place,2026-12-25,placement (scan port cells),64.0,0.0,-12.3,,,11192.1
layout2-cts,2026-12-25,clock tree (macro clock buffers; rail-end move),36.2,0.0,14.0,,,12002.8
layout2-grt,2026-12-25,global route,11.6,0.0,7.8,0,,12021.0
layout2-route,2026-12-25,detailed route (iteration 7),,,,0,9,12021.0
signoff-2,2026-12-25,sign-off (GDS; SIGNOFF FAIL: stale pending rows; ir VDD; exceptions),50.2,0.0,5.8,0,0,12021.0
layout3-place,2026-12-25,placement (clean checkout; error RAM faces east),75.1,0.0,-12.6,,,11191.1
layout3-cts,2026-12-25,clock tree (macro buffers legalized before the rail-end move),35.5,0.0,13.5,,,12026.0
layout3-grt,2026-12-25,global route,7.3,0.0,8.9,0,,12044.0
layout3-route,2026-12-25,detailed route (iteration 7),,,,0,14,12044.0
signoff-3,2026-12-25,sign-off (GDS; SIGNOFF PASS; own checks pass),29.8,0.0,4.3,0,0,12044.0
eco-session-1,2026-12-25,timing ECO in a new session (earlier layout; every net routed again; crashed),50.2,0.0,-5.6,,1610205,
layout4-place,2026-12-25,placement (stack columns blocked; rail cuts every 0.54 um),74.8,0.0,-12.6,,,11195.6
layout4-cts,2026-12-25,clock tree,25.4,0.0,12.1,,,12063.4
layout4-grt,2026-12-25,global route,4.6,0.0,15.0,0,,12091.3
layout4-route,2026-12-25,detailed route (no iteration limit; 0 markers at iteration 4; 18.2 GB),,,,0,0,12091.3
layout4-eco,2026-12-25,timing ECO in the routing session (2 hold buffers; 0 markers),21.4,0.0,5.9,0,0,12091.5
layout4-signoff,2026-12-25,sign-off not recorded (FAIL: patches dropped by extraction in the routing session),21.4,0.0,5.9,0,16922,12091.5
layout5-place,2026-12-25,placement (clean checkout of ab9ef40),74.8,0.0,-12.6,,,11195.6
layout5-cts,2026-12-25,clock tree (port buffers; BUFx16f macro buffers; clock drivers upsized),45.4,0.0,10.8,,,11998.4
layout5-grt,2026-12-25,global route,9.1,0.0,14.0,0,,12033.6
layout5-route,2026-12-25,detailed route (0 markers at iteration 4; 18.7 GB with the ECO),,,,0,0,12033.6
signoff-4,2026-12-25,sign-off (GDS; SIGNOFF PASS; own clock-path slew check missed at 89.8 ps),44.2,0.0,4.3,0,0,12033.6
layout6-place,2026-12-25,placement (clean checkout of eb2ef32),74.8,0.0,-12.6,,,11195.6
layout6-cts,2026-12-25,clock tree (port buffers; BUFx16f macro buffers; clock drivers upsized),45.4,0.0,10.8,,,11998.4
layout6-grt,2026-12-25,global route (non-leaf clock nets on M5 to M7),16.8,0.0,14.0,0,,12018.8
layout6-route,2026-12-25,detailed route (0 markers at iteration 4; 18.4 GB with the ECO),,,,0,0,12018.8
signoff-5,2026-12-25,sign-off (GDS; SIGNOFF PASS; own checks pass; clock-path slew 69.1 ps at SS),50.9,0.0,5.7,0,0,12018.8
release-1.0,2026-12-25,release sign-off of e299f58 (GDS; --release; SIGNOFF PASS; record check against signoff-5; own checks pass; DRC seeds 1 to 6 pass),50.9,0.0,5.7,0,0,12018.8
traffic-1,2026-12-26,power and static drop of the release 1.0 layout at the earlier workload and at the busiest traffic (121.54 mW; VDD 1.27% VSS 1.12%),,,,,,12018.8
signoff-6,2026-12-26,sign-off at the busiest traffic (GDS; SIGNOFF PASS; own checks pass; renews runs/signoff.csv),50.9,0.0,5.7,0,0,12018.8
release-1.1,2026-12-26,release sign-off of 6d333e7 (GDS; --release; SIGNOFF PASS; record check against signoff-6; own checks pass; DRC seeds 1 to 6 pass),50.9,0.0,5.7,0,0,12018.8
eco1-bench,2026-12-26,release 1.2 testbench on the patched RTL (design bench coverage and mutants pass; 28 of 30 hand mutants of the new logic caught),,,,,,
eco1-route,2026-12-26,ECO route attempts on release 1.1's final database (attempt 19: 237 nets rerouted none outside; fde_eco1 28 checks pass; cancel-net slew and three M2 shorts fail; attempt 20 cures the slew; two shorts remain),50.9,0.0,5.7,,,12036.7
fold-1,2026-12-27,layout of the RTL with the saturation status folded in (before the fixes; 18 layout and timing checks pass; synthesized fanout 26 misses),22.9,0.0,7.8,0,0,12023.3
mends-1,2026-12-27,layout of release 1.2's RTL (SIGNOFF PASS; own checks pass but fanout 25 at output_stage.equalized_re[14]),24.0,0.0,5.7,0,0,12009.6
signoff-7,2026-12-27,sign-off of release 1.2's layout (GDS; SIGNOFF PASS; own checks pass; renews runs/signoff.csv; six mutants survive),21.1,0.0,10.3,0,0,12008.0
mutants-9,2026-12-27,testbench with the TRAIN sweep (bench coverage and mutants pass; 28 of 30 and 17 of 20 mutants caught; mutant 9 caught by the windows run),,,,,,
release-1.2,2026-12-27,release sign-off of 1334a28 (GDS; --release; SIGNOFF PASS; record check against signoff-7; own checks pass; layout repeats signoff-7; DRC seeds 2 to 24 on the same geometry pass; 230 of 245 windows),21.1,0.0,10.3,0,0,12008.0
