run,level,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,cell area um2,cells,notes
s01,slice,floorplan,,,,,,8154,59822,outline 100 x 115 um; GPL-0301 utilization 140% stopped global placement
s02,slice,place,0.004,0.000,-0.011,,,8029,57937,outline 140 x 179 um; utilization 40.4% after placement; ideal clocks
s03,slice,route (stopped in detailed routing),-0.165,-4.071,-0.002,0,1068 (3rd iteration),8903,66461,outline 138.5 x 173 um; 47.2% at global route; setup misses are clock-gate enables from ports
t01,top,place,0.021,0.000,-0.015,,,2763,21012,die 144 x 864 um; slices 140 x 175 um placed views; ideal clocks; SLVT 26.7% of the top's own cells
s04,slice,final (GDS),-0.065,-5.091,-0.004,0,0,8890,66611,outline 140 x 175 um; 45.8% routed; misses are dispatch inputs (disp_valid to the port clock gate and hold-buffered disp_data)
s05,slice,final (GDS) and sign-off,-0.054,-6.327,-0.001,0,0,8883,67604,"dispatch port register on the main tree; 45.8% routed; sign-off: slack, electrical and record open, 24 checks pass"
s06,slice,final (GDS) and sign-off,-0.013,-0.025,-0.007,0,0,8900,67769,dispatch min delay 100 ps and port flops under their pins; SRAM clock buffers; sign-off: 416 dispatch inputs without a port buffer; 32 slew pins in the queue; 2 lane setup and 3 reset-pin hold endpoints
s07,slice,final (GDS) and sign-off,0.005,0.000,0.004,0,0,8970,68569,eco stage on s06: 416 port buffers and 384 hold buffers; full reroute; sign-off open only on 24 slew pins at FF on one 124-load net
t02,top,final (GDS) and sign-off,-0.072,-0.204,-0.105,162,2,4104,32150,"die 144.102 x 864.612 um on s07's views; CUGR routing without routed repair; sign-off: slew up to 4.9 ns on a split return stage, hold skew, port skew, 2 shorts, VSS island"
s08,slice,final (GDS) and sign-off,0.005,0.000,0.010,0,0,8548,62535,outline 140 x 168.48 um; fanout limit 32; scan chains restitched in leaf order after the tree (hold buffers 8109 to 1588); threshold swaps of 155 cells after extraction; sign-off open only on 1 clock pin at 80.7 ps at TT
e01,slice revision B,final (GDS); sign-off not run,-0.001,-0.001,0.006,0,0,8571,62808,ECO 1 on s08: 281 cells added and 8 removed by the ECO stage; every signal net routed again; setup -0.8 ps on a lane path (flow extraction)
e02,slice revision C,final (GDS) and sign-off,0.004,0.000,0.008,0,0,8579,62890,"ECO 2 on e01: 80 cells and 4 registers added; every signal net routed again; 10 threshold swaps; sign-off 28 passed, open only the base's clock pin (90.2 ps) and record"
s09,slice,final (GDS) and sign-off,0.004,0.000,0.007,0,0,8548,62537,routed repair of s08 moves the one far register clock pin to its nearest leaf; 37 threshold swaps incl. one launch register; SIGNOFF PASS (29 passed)
e03,slice revision B,final (GDS) and sign-off,0.004,0.000,0.009,0,0,8571,62810,ECO 1 on s09: 281 cells added and 8 removed; every signal net routed again; 31 threshold swaps incl. one launch register; 0 moved; SIGNOFF PASS (30 passed)
e04,slice revision C,final (GDS) and sign-off,0.001,0.000,0.005,0,0,8579,62892,ECO 2 on e03: 84 instances (4 registers) added and 2 removed; every signal net routed again; 28 threshold swaps incl. one launch register; 0 moved; SIGNOFF PASS (30 passed)
t03,top,final (GDS) and sign-off without drc,-0.086,-0.086,0.003,0,29,4372,31287,slice views of s08 (6 threads); placement zones (0 cells over slices or outside zones); west-channel clock trunk with delay-matched taps (core_clk registers 48.3 ps spread at SS); port buffers; routed repair stage; M6 strap pair above each slice (drop 0.46%/0.51%); chains through two slices (4903 to 4907 flops); routing check failed on patches dropped by a late extraction
t04,top,final (GDS) and sign-off,-0.118,-0.215,0.003,0,7,4339,30838,rebuilt on s09 views with the committed flow (8 threads); dispatch paths to slice_3 -118.4 ps; hold -8.4 ps at FF on prediction port inputs; 41 slew pins; 7 router shorts at slice west pins; boundary skew passes; scan shift passes
v01,slice and revisions B and C,sign-off --release,0.004,0.000,0.007,,,8548,62537,release bars on the existing builds of s09 e03 e04 (not a clean build): SIGNOFF PASS with 29 30 and 30 checks
t05,top,final (GDS) and sign-off,0.028,0.000,0.005,0,20,4122,30305,rebuilt on s09 views (8 threads); launch and band repeaters (BUFx8) with dont_touch crossing wires and 512 taps; east-strip and west-halo obstructions; ports tap 20 ps ahead; setup +27.9 ps and hold +4.7 ps at sign-off; 7 slew pins (0.541 ns) on crossings routed on M3 in the west channel; 10 shorts at slice west pins; flat hold -0.5 ps on 4 endpoints
h02,hand-off,views of base and revision C,,,,,,,,make handoff on s09 e04 and t05 after their sign-off runs: 64 files (2.1 GB) and the manifest
t06,top,final (GDS) and sign-off,0.015,0.000,0.010,0,6,4229,31776,built in the release run's checkout (commit 111f3cd; 8 threads); 44 buffers at the slices' west pins; M3/M5 obstructed in the west channel beside the slices and M7 along their west pins; hold margin 21 ps; setup +15.3 ps and hold +10.4 ps at sign-off; 32 slew pins (31 on one tie net at FF); 6 routing violations at one place; flat setup -5.7 ps on 2 endpoints
v02,all levels and revisions,make signoff from an empty build folder with --release,,,,,,,,clean checkout at 9506c91 moved to 111f3cd before the top began; SIGNOFF PASS for rls_slice rls_slice_b rls_slice_c with the figures of s09 e03 e04; SIGNOFF FAIL for rls_top and rls_top_c (slew and routing of run t06)
t07,top,final (two rounds of routed repair),-0.378,-0.530,0.005,0,54,4499,32816,flow of commit 9293272 with ff3c15f: a tie cell per tie load; BUFx12f crossing repeaters; M7 along the slices' whole west edges; route stage clean; second routed repair round ran dispatch nets down the west channel on M3 (2.2 ns slew; 54 shorts); 65 slew pins; core_clk spread 57.2 ps; not signed off
t08,top,final (two rounds of routed repair),0.050,0.000,0.006,0,45,4454,32212,flow of commit 4580886: west channel holes 1 um round each cell and M3 closed under the straps; no wire down the channel on M3; 45 violations on 6 repeater-to-west-pin-buffer nets at the slices' west edges; 31 slew pins on crossing repeater inputs (0.740 ns); core_clk spread 37.2 ps; trial reroute of the 6 nets stopped; not signed off
t09,top,route,0.020,0.000,-0.006,246,6,4223,29188,flow of commit f84d3d1: M7 obstructed at each slice's west edge to the next gcell boundary (5.13 um); 6 violations on one net whose guide crosses slice_2's west edge on M4 to climb to M7 one gcell further east; stages after routing not run; not signed off
t10,top,final (two rounds of routed repair),0.004,0.000,0.008,0,0,4444,32041,flow of commits 1d5394c (route stage) and da89361 (routed repair): M7 obstructed 1.8 um over each slice's west edge; pin access computed again after legalization in each round; crossing repeaters with a load over 280 ps made BUFx16f; crossing wires on the route stage's guides in every round; route stage and both rounds routed with no violation; 16 slew pins on one scan enable net (0.329 ns); core_clk spread 61.2 ps
t11,top,final (two rounds of routed repair),-0.000,-0.000,0.013,0,0,4464,32345,flow of commits 94c1d1b and fcb2a86: routed repair on run t10's route stage with a fanout limit of 32 (60 nets split in round 0); no slew pin at either later extraction; setup -0.4 ps in the flow's port reference (pred_tready); route and both rounds with no violation; core_clk spread 77.8 ps
v03,slice,final (GDS) and sign-off; release run stopped there,-0.001,-0.001,0.010,0,0,8548,62527,make -k -j 3 signoff with --release from a clean clone of 031575e; clock tree database unlike s09's in six repair buffers' slots and routing unlike s09's from it; threshold swaps left -1.4 ps; SIGNOFF FAIL rls_slice (slack); stopped at 15:38 before revision B and the top had ended; not a release
v03t,slice,final (GDS) and sign-off,0.005,0.000,0.010,0,0,8548,62527,threshold swaps of flow/common/trim.tcl after v03 on v03's routed repair: each swap kept only if setup and hold stand; launch pass repeated; 42 swaps incl. four launch registers; SIGNOFF PASS (29 passed) without --release
s09t,slice,final (GDS) and sign-off,0.005,0.000,0.007,0,0,8548,62537,the same threshold swaps on s09's routed repair in a copy of its build: 38 swaps; SIGNOFF PASS (28 passed; lock not applicable outside the workspace) without --release; setup +4.2 ps at sign-off against s09's +3.9
s10,slice,final (GDS) and sign-off,0.006,0.000,0.006,0,0,8557,62655,flow of 91ed77c (clock tree stage without buffer removal; new threshold swaps) in a scratch clone from s09's placed database; 0 threshold swaps; SIGNOFF PASS (28 passed; lock not applicable outside the workspace) without --release; revisions B and C and the top not built on it
v04,slice and revisions B and C,sign-off --release,0.008,0.000,0.008,,,8555,62627,"make -k -j 3 signoff with --release from a clean clone of cfc2575, beside the working checkout; SIGNOFF PASS rls_slice (29 checks, lock among them), rls_slice_b and rls_slice_c (30 each; setup +7.0 and +5.7 ps, hold +4.5 and +3.3 ps; 74 and 26 cells resized, none moved)"
v04t,top,final (GDS) and sign-off --release,0.022,0.000,0.016,0,7,4495,32728,"release run v04's top on its slice views: SIGNOFF FAIL rls_top (27 passed; routing and lvs: 7 shorts of zone_repeater_497_net, whose route-stage guide CUGR ran down to M4 inside slice_2; electrical: slew 0.3356 ns at pin_buffer_23/A and 0.3206 ns at zone_tap_304/A at SS); core_clk spread 43.5 ps; own checks pass"
g01,top,route (mend trial),0.013,0.000,-0.004,244,0,4230,29239,"route stage of commit 693e703 on run v04's top clock tree database in a scratch clone (8 threads): the one net with a guide inside a slice takes FastRoute's guides; detailed routing with 0 violations; routed repair not run"
g02,top,final (GDS) and sign-off --release (scratch clone),0.026,0.000,0.017,222,0,4508,32896,"top of commit dca5d40's flow on run v04's slice views, 8 threads: wire ends moved off the M7 strap pairs (1448 moves) and 7 launch repeaters moved to their loads; worst crossing detour 44.3 um; routed repair 0 DRC and 0 slew pins within its margin; worst slew 0.285 ns at SS; SIGNOFF PASS rls_top (30 checks with --release on v04's slice run; a first run paired v04's slice GDS with v05's slice run and failed levels and record); own checks and top scan shift pass; the top on revision C's sign-off run was ended by the OOM killer after 18 checks"
v05,slice and revision B,sign-off --release (run not ended when recorded),0.008,0.000,0.008,,,8555,62627,"make -k -j 3 signoff with --release from a clean clone of 33bad63 beside the working checkout; SIGNOFF PASS rls_slice (29 checks) and rls_slice_b (30 checks; +7.0 ps setup, +4.5 ps hold); slice and revision B databases and views byte-identical to v04's; top route stage: CUGR overflow 253 and zone_repeater_497_net 208 um over its half perimeter (416 um routed); 0 DRC; its routed repair ended with 0 DRC and 1 slew pin within its margin, and the top's sign-off run failed electrical on that wire's load (pin_buffer_39/A 0.3744 ns at SS); the run had not ended when recorded"
s10,slice and revisions B and C,sign-off --release,0.006,0.000,0.005,,0,8555,62635,"slice from an empty build folder at commit 64f8166, the clone moved on without changing slice inputs; SIGNOFF PASS rls_slice (29 checks), rls_slice_b and rls_slice_c (30 checks each); utilization 42.7% at global placement, 45.7% at the route stage, 46.2% final; did not repeat v05 (synthesis 56,967 cells in the flow's count, setup +6.0 against +8.1 ps)"
t12,top,final (GDS) and sign-off --release,0.058,0.000,0.011,246,0,4480,32519,"top of the ingest reset mends on run s10's slice views, 8 threads: route stage CUGR overflow 246; routed repair round 2 setup +51.8 ps, hold +11.1 ps, 1 slew pin over the limit (322.57 ps at SS), 0 DRC; scan shift and SLVT share pass; SIGNOFF FAIL rls_top (28 passed; electrical: zone_repeater_905/A 0.3226 ns at SS; record: setup slack and excepted endpoints moved from t11's by the RTL change); the top on revision C's sign-off had not ended when recorded"
t13,top and top on revision C,patch (slew) to sign-off --release,0.058,0.000,0.011,246,0,4480,32519,"run t12's routed repair database through the new slew patch stage (zone_repeater_904 made SLVT: zone_repeater_905/A 322.57 to 318.38 ps at SS, no wire changed), final, views and revision C's final, 8 threads; record renewed by --record --only timing runs; SIGNOFF PASS rls_top (30 checks) and rls_top_c (31 checks) at the release bars; own checks pass (flat timing setup +6.3 ps, hold +5.0 ps; boundary skew 41.8 ps; summed IR 0.665% and 0.702%) after the flat timing check's variable clash was mended; scan shift and SLVT share pass; hand-off 64 files"
s11,slice on the factored update,place (checks only),-0.689,-311.514,-0.004,,,22082,171063,"commit 0494a2e, outline 192 x 290.52 um, timing-driven global placement and placement timing repair off; utilization 42.6% at global placement and 44.1% at placement against 43.0 +- 1.9; synthesis 167,671 cells in the flow's count; worst setup path is the lane issue stage's tap select (runs/engine_area.rst); an earlier try at 192 x 278.1 um with timing-driven global placement took 51 min and ended at 45.1%"
s12,slice on the factored update,place (checks only),-0.539,-232.002,-0.001,,,21322,158215,"commit 6b6b91c (one-hot value selects a cycle ahead of the lane issue), outline 192 x 290.52 um, timing-driven placement and placement timing repair off; utilization 41.4% at global placement and 42.6% at placement against 43.0 +- 1.9; synthesis 155,285 cells; worst setup path is the SET_LAMBDA operand into the reciprocal (runs/engine_area.rst)"
s13,slice on the factored update,global placement (CI checks only),,,,,,17155,123685,"commit 41e2b93 (U' in ph1, clock-gated value registers; synthesis 123,689 cells), make ci-flow: 34.0% at global placement in 192 x 290.52 um, then 42.9% in 192 x 234.9 um against 43.0 +- 1.9; constraint, supply and scan checks pass (4 chains, 19,107 flops, SLVT 26.0%); timing not read"
s14,slice on the factored update,place (checks only),-0.413,-57.644,-0.004,,,17566,126367,"commit 615e330, outline 192 x 234.9 um, timing-driven placement and placement timing repair off; utilization 42.9% at global placement and 44.3% at placement against 43.0 +- 1.9; worst setup path from a lane normalizer's exponent through two ripple exponent adders into the scalar unit's error_top (runs/engine_area.rst)"
