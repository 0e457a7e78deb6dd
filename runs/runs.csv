run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
place_o2_core2026,2026-12-25,2cae345,place_detail,-0.241,-0.694,-0.678,,,906108,43386,netlist of 2 orientations on the estimated core of 2026.08 um; log not kept
place_o2_core2117,2026-12-25,0c35d5c,place_global,-0.790,-5.150,-0.679,0.0993,,903513,43166,netlist of 2 orientations on the frozen core of 2116.80 um
place_o2_core2117,2026-12-25,0c35d5c,place_detail,0.180,0.000,-0.678,0.0993,,903513,43166,floorplan check 17 of 17; early sign-off passes with the pads' Liberty added
place_o4_core2117,2026-12-25,83d1008,place_global,1.079,0.000,-0.673,0.1000,,969104,48259,netlist of 4 orientations; derived side 2161.64 um
place_o4_core2117,2026-12-25,83d1008,place_detail,1.054,0.000,-0.678,0.1000,,969104,48259,floorplan check 18 of 18
scan_o4_t2,2026-12-25,68f08e6,place_global,-2.770,-3.031,-0.673,0.0990,,970390,48222,two threads; misses on ring-to-core register paths
scan_o4_t2,2026-12-25,68f08e6,scan_stitch,-2.812,-3.137,-0.688,,,970818,48262,8 chains of 1246 to 1247 flops; 3 lockup latches; 34 repair buffers
scan_o4_t2,2026-12-25,68f08e6,place_detail,-3.506,-4.594,-0.691,,,970818,48262,floorplan check 18 of 18; scan shift 10491 bits with 0 wrong
synth_o4,2026-12-25,455357c,synth,-1.445,-22.429,,,,778204,41510,ORIENTATIONS 4; ideal clocks; layout estimate meets by 0.04 ns
synth_o3,2026-12-25,455357c,synth,-1.292,-14.026,,,,752243,39370,ORIENTATIONS 3; layout estimate meets by 0.03 ns
synth_o2,2026-12-25,455357c,synth,-1.273,-16.075,,,,717733,36642,"ORIENTATIONS 2 nearest 31000 but not within 10%, so not taken; layout estimate meets by 0.04 ns; equivalent to RTL"
synth_o5,2026-12-25,455357c,synth,-1.457,-53.165,,,,796474,42970,ORIENTATIONS 5 for the step per orientation; layout estimate meets by 0.007 ns
synth_o4_eq,2026-12-25,4903ad4,synth,-1.191,-19.372,,,,778348,41331,ORIENTATIONS 4 as kept; layout estimate meets by 0.05 ns; equivalent to RTL in 20 s
place_o4_core2147,2026-12-25,e4d0816,place_global,1.041,0.000,-0.673,,,969917,47942,netlist of 4 orientations on the core of 2147.04 um; four threads
place_o4_core2147,2026-12-25,e4d0816,scan_stitch,0.848,0.000,-0.693,,,970464,47996,8 chains of 1250 flops or fewer
place_o4_core2147,2026-12-25,e4d0816,place_detail,0.849,0.000,-0.695,,,970464,47996,utilization 51.1%; floorplan check 18 of 18; early sign-off passes; placed netlist equivalent to RTL in 13 s
route_o4_core2147,2026-12-25,3fcbb6e,cts,0.007,0.000,-0.359,,,1017427,50879,insertion 2.19 to 2.66 ns at slow; SRAM leads 0.70 to 0.74 ns; hold left on 8 scan inputs in shift
route_o4_core2147,2026-12-25,3fcbb6e,route_global,0.001,0.000,-0.309,18,,1020625,51281,overflow over the adjusted capacity only; every edge has free tracks
route_o4_core2147,2026-12-25,3fcbb6e,route_detail,,,,,4,,,4 markers in the grid at the keep-out ring; no signal net
route_o4_core2147,2026-12-25,3fcbb6e,final,0.085,0.000,-0.240,,4,1020691,51293,extracted; sign-off slack setup +0.067 hold -0.247 (scan inputs); electrical 28 of 28
route_o4_core2147,2026-12-25,67b4f02,check_clock,,,,,,,,30 of 30 on own extraction; fails as it must with a 2.0 ns insertion limit and with one trunk net unruled
signoff_first,2026-12-25,5321b72,signoff,0.067,,-0.247,,24,1020700,41392,SIGNOFF FAIL (22 passed); power 135.89 mW; IR 0.79%; EM 0.397; insertion 2.58 ns; DRC 20 fill spacings and 4 TopMetal at the keep-out ring joints
route_o4_gates,2026-12-25,9753e8a,cts,0.920,0.000,0.051,,,1018152,50553,scan inputs through test_mode gates; insertion 2.27 to 2.74 ns at slow; SRAM leads 0.67 to 0.81 ns
route_o4_gates,2026-12-25,9753e8a,route_global,1.219,0.000,0.090,57,,1022756,51095,overflow over the adjusted capacity in the channel between the macro columns; every edge has free tracks
route_o4_gates,2026-12-25,9753e8a,route_detail,,,,,4,,,the same 4 grid markers at the keep-out ring
route_o4_gates,2026-12-25,9753e8a,final,1.280,0.000,0.086,,4,1022815,51106,extracted; sign-off slack setup +1.365 hold +0.096; electrical 28 of 28; clocks 27 of 27; clock check 30 of 30 on sign-off's parasitics
signoff_second,2026-12-25,9753e8a,signoff,1.365,,0.096,,4,1022800,41410,SIGNOFF FAIL (23 passed); no timing miss; stale pending rows for scan input holds and fill spaces; TM1.b and TM2.b at the keep-out ring; own checks all pass (clock 30 of 30 on its parasitics)
route_o4_pdnfix,2026-12-25,8cfc251,place_detail,1.040,0.000,-0.700,,,969891,47965,keep-out lanes blocked through the core ring band; CFAR registers packed; 8 chains of 1247 to 1261 flops
route_o4_pdnfix,2026-12-25,8cfc251,cts,0.486,0.000,0.053,,,1024236,51391,insertion 2.27 to 2.78 ns at slow
route_o4_pdnfix,2026-12-25,8cfc251,route_global,0.974,0.000,0.074,8,,1026511,51676,overflow over the adjusted capacity only; every edge has free tracks
route_o4_pdnfix,2026-12-25,8cfc251,route_detail,,,,,0,,,no marker at the keep-out ring joints
route_o4_pdnfix,2026-12-25,8cfc251,final,1.219,0.000,0.073,,0,1026555,51684,extracted; electrical 28 of 28
signoff_third,2026-12-25,8cfc251,signoff,1.279,,0.072,,0,1026555,41277,SIGNOFF FAIL (24 passed); misses: routing top layer (limit) and mutants 22 of 30; five stale pending rows; scan shift passes on the rewritten netlist (b7bd674)
signoff_third_bench,2026-12-25,74e860d,bench,,,,,,,,partial run after the timed BIST: gatesim 25 of 25 runs; mutants 23 of 30 and 16 of 20
route_o4_nodead,2026-12-25,97c9204,scan_stitch,1.054,0.000,-0.695,,,969884,47964,one inverter without a load removed after the stitch
route_o4_nodead,2026-12-25,97c9204,cts,0.486,0.000,0.052,,,1018089,50680,insertion 2.12 to 2.77 ns at slow (own check)
route_o4_nodead,2026-12-25,97c9204,route_global,0.931,0.000,0.073,15,,1022656,51196,overflow over the adjusted capacity only; every edge has free tracks
route_o4_nodead,2026-12-25,97c9204,route_detail,,,,,0,,,no marker
route_o4_nodead,2026-12-25,97c9204,final,1.258,0.000,0.072,,0,1022726,51209,extracted; views read back with every driver annotated
signoff_fourth,2026-12-25,97c9204,signoff,1.311,,0.077,,0,1022726,41277,SIGNOFF OPEN (28 passed); open: routing top layer (limit) and mutants 23 of 30; own checks pass; a fresh clone gave the same figures
synth_o2,2026-12-26,7948210,synth,,,,,,718412,36645,ORIENTATIONS 2; 9615 flops; derived core side 2127.80 um
route_o2,2026-12-26,3ea2590,place_detail,0.394,0.000,-0.694,,,904027,43155,core 2116.80 um; bands re-sized; eight chains of 1202 to 1204 flops
route_o2,2026-12-26,3ea2590,cts,1.212,0.000,0.053,,,956924,46428,SRAM branch of buf_16 in clusters of five; leads 0.626 to 0.674 ns; insertion 2.116 to 2.595 ns
route_o2,2026-12-26,3ea2590,route_global,1.315,0.000,0.077,1,,959077,46699,one track of overflow on one gcell edge
route_o2,2026-12-26,3ea2590,route_detail,,,,,0,,,no marker after the pad joint spacing fix (first route: one TopMetal1 VSS spacing)
route_o2,2026-12-26,3ea2590,final,1.311,0.000,0.082,,0,959137,46710,extracted by the layout flow
signoff_fifth,2026-12-26,a252b2e,signoff,1.398,,0.085,,0,959137,36698,SIGNOFF OPEN (29 passed); open: mutants 24 of 30; die 8080147 um2 meets its goal; own checks pass
signoff_fifth_extra_drc,2026-12-26,a252b2e,drc,,,,,0,,,the kit's extra DRC rules alone on the fifth run's GDS: 3 of 3 items passed in 7532 s
release_1_0,2026-12-26,ca50158,signoff,1.398,,0.085,,0,959137,36698,clean clone with an empty HOME; make signoff: SIGNOFF OPEN (30 passed; open: mutants); record 18 of 18; databases equal to the fifth run's
release_1_0,2026-12-26,ca50158,release,1.398,,0.085,,0,959137,36698,signoff run --release: SIGNOFF FAIL (30 passed; failed: mutants 24 of 30)
release_1_0_extra_drc,2026-12-26,ca50158,drc,,,,,0,,,the kit's extra DRC rules alone on the release GDS: 3 of 3 items passed in 8809 s; 0 errors of the maximum rule set
rebuild_1_0,2026-12-26,a591290,signoff,1.398,,0.085,,0,959137,36698,clean clone with an empty HOME; make signoff rebuilt release 1.0: SIGNOFF OPEN (30 passed; open: mutants); final.odb 710032053c6f and 12_final.odb 227f4d929109 equal the release's
eco_rev1_trial_1,2026-12-26,b45b512,signoff,1.396,,0.081,,,962525,36816,first trial ECO of revision 1; --only layout and timing checks: frozen passes with 304 removed cells and 23 clock-tree changes excepted; fill removal and refill do not count against placement; IR stops on the release bench
eco_rev1_trial_2,2026-12-26,83b1359,signoff,1.395,,0.083,,0,962497,36816,"trial ECO after the review's fixes; make signoff_rev1: SIGNOFF FAIL (30 passed; failed: mutants 24 of 30, pending row added after the run started); 547 cells added, 304 removed, 0 moved, 1311 nets rerouted"
release_1_1_base,2026-12-26,9bd3068,signoff,1.398,,0.085,,0,959137,36698,clone with an empty build folder and HOME; make signoff rebuilt release 1.0: SIGNOFF OPEN (30 passed; open: mutants); databases equal to release 1.0's
release_1_1,2026-12-26,9bd3068,signoff,1.395,,0.083,,0,962497,36816,same clone; make signoff_rev1: SIGNOFF OPEN (31 passed; open: mutants 24 of 30); ECO databases equal to trial 2's; own checks pass
release_1_1,2026-12-26,9bd3068,release,1.395,,0.083,,0,962497,36816,signoff run --release on revision 1: SIGNOFF FAIL (31 passed; failed: mutants)
release_1_1_strict_antenna,2026-12-26,9bd3068,antenna,,,,,0,,,stricter copy of the kit's antenna deck on revision 1's GDS: 0 violations in 17 minutes
release_1_1_extra_drc,2026-12-26,9bd3068,drc,,,,,0,,,the kit's extra DRC rules alone on revision 1's release GDS: 3 of 3 items passed in 6432 s (863 rules with density)
g2_synth,2026-12-26,e1c0ddc,synth,-1.338,-72.407,,,,720741,36916,speed grade 2: patched RTL of revision 1 at 7.092 ns; plain synthesis report with ideal clocks and fanout wires; 36833 standard cells (1611 buffers) of 720741 um2; timing judged at placement
g2_first,2026-12-26,e1c0ddc,final,-0.021,-0.021,0.074,,0,966589,47650,first layout of the grade: divider beside its mux on an early tap (report registers 0.295 ns behind their launch registers against 2.170 on the leaf); link inputs 5 to 6 delay cells; the clk to rpt_div transfer none
g2_first_signoff,2026-12-26,e1c0ddc,signoff,,,,,0,966589,47650,SIGNOFF FAIL: 1366 nets without parasitics (tree buffer and net of one name); 9 exceptions without reason; 2 exceptions with no path (ring_clk to lnk_clk); power workload misnamed; slack 60 of 60 on the remaining parasitics
g2_trees_held,2026-12-26,80317ad,final,0.381,0.000,0.011,,0,962002,44202,trial build/g2x: reset and scan enable trees kept from the placer and held from repair (core reset 4 deep against 29 when left open); the link mux test clock took the pad's net (insertion 3.151 ns)
g2_second_signoff,2026-12-26,80317ad,signoff,,,,,0,956924,46428,"stopped after the timing checks: slew on 7 SRAM mask pins from a tie cell's net built as a tree; slack 60 of 60; exceptions, crossings, equiv and frozen pass"
g2_third,2026-12-26,6a9c497,final,-0.005,-0.005,0.039,,0,972624,46102,"no tap on the pad's net, trees for every reset net of 9 pins or more but none for tie cells, SRAM lead 0.72 ns (0.698 to 0.775); flow's own extraction"
g2_third_signoff,2026-12-26,6a9c497,signoff,-0.012,,0.034,,0,972624,46102,"SIGNOFF FAIL (29 passed; failed: slack, -0.01186 ns on lnk_dark[11], 1 of 20918 endpoints; open: mutants 24 of 30); own checks: floorplan 20 of 20 (52.66%), clock 30 of 30, scan shift 0 wrong, four-state, EM 0.597 pass; 144.01 mW, IR 0.89%"
g2_route_margin,2026-12-26,79af9d0,final,0.022,0.000,0.056,,0,974449,46344,trial build/g2x: setup repaired to 0.15 ns on global routes; sign-off's timing alone (parasitics and slack) then missed setup by 0.076 ns on an SRAM read and hold by 0.011 ns; margin taken back to 0.05 ns
g2_route_eco,2026-12-26,79af9d0,final,-0.005,-0.005,0.039,,0,972624,46102,trial build/g2x: sizing ECO on the routed database under 0.03 ns; no cell could be sized up on the link input paths; left out of the build
g2_pad_registers,2026-12-26,79af9d0,final,-0.107,-0.429,0.061,,0,970570,45829,"trial build/g2x: 26 input registers moved to the core edge in front of their pads; hold repair took more delay and setup fell; taken out, script not kept"
release_1_2,2026-12-26,dfd0c36,signoff,-0.012,,0.034,,0,972624,36886,"clean clone; make signoff and make signoff_rev1 rebuilt release 1.0 and revision 1 byte for byte (OPEN 30 and 31 passed); make signoff_g2: SIGNOFF OPEN (29 passed; open: mutants 24 of 30, slack -0.012 ns on lnk_dark[11]); own checks pass"
release_1_2,2026-12-26,dfd0c36,release,-0.012,,0.034,,0,972624,36886,"signoff run --release on the grade: SIGNOFF FAIL (30 passed; failed: mutants, slack); check_views_g2 4 of 89 failed at d871d4e (verdict; shift setup of the rst_n bound 0.015 to 0.037 ns below sign-off)"
release_1_2_extra_drc,2026-12-26,dfd0c36,drc,,,,,0,,,the kit's extra DRC rules alone on the grade's GDS 97013eb33634 (the release run's): 3 of 3 items passed in 7893 s
clock_trunks_frozen,2026-12-26,30886b3,check_clock,,,,,,,,make check_clock_frozen on release 1.0 and revision 1 with every clock pad's trunk: 28 of 30 passed on each; 48 trunk nets without clock_trunk (clk 2; lnk_clk 33; ring_clk 13); 16865 um at default width
clock_trunks_g2,2026-12-26,30886b3,check_clock,,,,,,,,grade with CLOCK_TRUNK_PORTS: release 1.2 layout 28 of 30 (38 of 242 trunk nets without clock_trunk); new tree stage's layout 30 of 30 (244 nets); check_clock_cases fails as it must on clknet_6_0__f__00657_
g2_link_a,2026-12-26,3c52f1c,signoff_timing,0.275,,0.032,,,975367,46427,trial A of the link window: two clock buffers ahead of u_lnk_mux A0 (0.247 ns slow on estimates; 0.261 ns routed); link capture pins with 0.30 ns more setup uncertainty in repair; link and ring trunks ruled; sign-off timing: link setup +0.326 ns; SRAM reads +0.275 ns (below release 1.2); u_rpt_mux left out of the trunk walk; whole run stopped after its timing; not released
g2_link_b,2026-12-26,555773f,final_timing,0.227,,0.033,,0,972557,46041,trial B: u_rpt_mux in the trunk walk (248 nets); SRAM read registers with 0.06 ns more setup uncertainty in repair; final timing on OpenROAD's extraction and sign-off's Liberty: link setup +0.227 ns; SRAM reads +0.287 ns; shift hold +0.118 ns; released as 1.3
release_1_3,2026-12-26,555773f,signoff,0.227,,0.018,,0,972557,36886,clean clone; make signoff_g2 rebuilt release 1.0 byte for byte and gave SIGNOFF OPEN (30 passed; open: mutants 24 of 30); link setup +0.227 ns; SRAM reads +0.290 ns; own checks pass (clock 30 of 30 with 248 trunk nets; final_correlation 0.005 ns); make eco_rev1 rebuilt revision 1 byte for byte; check_views_g2 1 of 89 failed (verdict)
release_1_3,2026-12-26,555773f,release,0.227,,0.018,,0,972557,36886,signoff run --release on the grade: SIGNOFF FAIL (31 passed; failed: mutants); lock 3 of 3 and record 18 of 18 passed
release_1_3_extra_drc,2026-12-26,555773f,drc,,,,,0,,,the kit's extra DRC rules alone on the grade's GDS c5596c71d484 (the release run's): 3 of 3 items passed in 7791 s
rev1_metal_trial,2026-12-27,570bb45,signoff,1.457,,0.070,3,0,962497,46953,"trial of the metal revision in the development folder with the scripts of 570bb45: the 52 trunk nets without the rule found by the clock check's walk, given clock_trunk and routed again; 115 nets rerouted (2 in the clock channel), no cell changed; whole sign-off FAIL on the record row alone (no row yet), mutants open, 30 passed; clock check 30 of 30; own checks and bad cases pass; link and ring insertion +0.03 to +0.06 ns; taken as the release's layout"
release_1_4_first,2026-12-27,b5070c2,signoff,1.457,,0.070,3,0,962497,46953,"first release run from a clean clone: the trial's databases and GDS byte for byte; sign-off OPEN (30 passed; open: mutants); make metal_overflow failed, as it named revision 1's database as a prerequisite and the sign-off make tried to rebuild revision 1 from the metal revision's folder; every other own check passed; stopped after the sign-off; its extra DRC run went on"
release_1_4,2026-12-27,e628ac6,signoff,1.457,,0.070,3,0,962497,46953,"release run from a clean clone: release 1.0, revision 1 and speed grade 2 rebuilt byte for byte, the metal revision byte for byte the trial's; make signoff_rev1_metal gave SIGNOFF OPEN (30 passed; open: mutants 24 of 30), goals 7 of 7 (nets rerouted 115 of at most 126), frozen 12 of 12; every own check passed (clock 30 of 30, overflow, rerouted nets, masks, bad cases)"
release_1_4,2026-12-27,e628ac6,release,1.457,,0.070,3,0,962497,46953,"signoff run --release on the metal revision: SIGNOFF FAIL (31 passed; failed: mutants); lock 2 of 2 and record 18 of 18 passed; check_views_rev1_metal at e628ac6 failed the verdict and the fast setup of func and mbist (views timed without the link-ring bound); at ed826f9 in the same clone 88 of 89 (verdict alone)"
release_1_4_extra_drc,2026-12-27,b5070c2,drc,,,,,0,,,"the kit's extra DRC rules alone on the metal revision's GDS ec705db25ef5 (the release run's digest), in the first release run's clone: 3 of 3 items passed in 8178 s"
trunk_probe,2026-12-27,803042f,probe,,,,,,,,"walk through the clock gates on copies of the final databases of releases 1.0, 1.1, 1.3 and 1.4: 145, 145, 119 and 93 trunk nets at the default width (45,018, 45,018, 26,520 and 25,920 um); the RTL's 27 gates each with both nets among the trunk nets; the bad walk failed; tables made again at cd48043 after a wrong-column fault in release 1.3's"
rev1_metal2_trial,2026-12-27,803042f,signoff,1.457,,0.045,5,,962497,46953,"second metal revision without the reroute stage (development build): signoff --only slack, clocks, electrical, frozen, goals; frozen 12 of 12, nets rerouted 220; the clock check failed its trunk width item on a 0.84 um jog in clknet_leaf_8__00653_, mended by routing that net again alone"
release_1_5,2026-12-27,803042f,signoff,1.457,,0.045,5,0,962497,46953,"release run from a clean clone: release 1.0, revision 1, speed grade 2 and release 1.4 rebuilt byte for byte, the second metal revision byte for byte the development build's; make signoff_rev1_metal2 gave SIGNOFF OPEN (30 passed; open: mutants 24 of 30), goals 7 of 7 (nets rerouted 220 of at most 242), frozen 12 of 12; every own check passed (clock 30 of 30 with the walk through the gates, three clock cases, overflow, rerouted nets, masks, four bad cases); make metal2_picture failed on the report clock's colour"
release_1_5,2026-12-27,803042f,release,1.457,,0.045,5,0,962497,46953,"signoff run --release on the second metal revision: SIGNOFF FAIL (31 passed; failed: mutants); lock 2 of 2 and record 18 of 18 passed; check_views_rev1_metal2 88 of 89 (verdict alone)"
release_1_5_extra_drc,2026-12-27,803042f,drc,,,,,0,,,"the kit's extra DRC rules alone on the second metal revision's GDS d012e64a37b5 in the release run's clone: 3 of 3 items passed in 8838 s"
rev2_layout_1,2026-12-27,4938421,final,0.781,0.000,0.069,2,,963648,46684,"revision 2 from synthesis at eight threads, layout tool's final figures; 438 trunk nets under the rule; diagnostic sign-off stopped by hand after the crossing check failed on the combined idle flag ahead of the receiver's synchronizer"
rev2_layout_2,2026-12-27,b0580c7,cts,,,,,,,,"tree stage stopped: u_chan[0]/u_gain macro lead 0.559 ns against 0.70 ns within 0.12 ns; every macro 0.56 to 0.59 ns"
rev2_layout_3,2026-12-27,c0d7bf6,signoff,1.357,,0.073,14,0,966444,46874,"lead held to 0.65 ns within 0.12 ns; whole sign-off without the bench patch: 22 passed, bench and its dependants failed on ID; crossings 11 of 11, DRC 3 of 3, LVS 24 of 24; clock check 29 of 30 (0.96 um default-width stretch on _00711_)"
rev2_layout_4,2026-12-27,c0d7bf6,route_detail,,,,,0,,,"trial: _00711_ and net3778 routed again alone on the routed database; same path, trunk width item still failed"
rev2_layout_5,2026-12-27,052094b,final,1.311,0.000,0.078,14,0,966444,46874,"route ECO stage moved the coincidence write gate and rebuffer3778 three sites east and routed their six nets again; clock check 30 of 30 (393 trunk nets, 0 without the rule), with the parasitics of rev2_layout_3"
release_1_6,2026-12-27,b6050d4,signoff,1.357,,0.073,14,0,966444,46874,"release run from a clean clone: release 1.0 byte for byte its release's, revision 2 byte for byte the development build's; make signoff_rev2 gave SIGNOFF FAIL (29 passed; failed: mutants, which had no pending row at this commit); every own check passed (clock 30 of 30, three clock cases, floorplan 19 of 19, scan shift, four-state run, electromigration, the crossing case on release 1.0)"
release_1_6,2026-12-27,38ee091,signoff,1.357,,0.073,14,0,966444,46874,"make signoff_rev2 again in the release clone with the pending row and the link-ring bound in func and mbist: SIGNOFF FAIL (29 passed; failed: record of the two exception figures; open: mutants 24 of 30); every own check passed; the rows were recorded again by an exceptions-only run"
release_1_6,2026-12-27,9235dd1,release,1.357,,0.073,14,0,966444,46874,"signoff run --release on revision 2: SIGNOFF FAIL (30 passed; failed: mutants); lock 2 of 2 and record 18 of 18 passed"
release_1_6,2026-12-27,dd93b60,signoff,1.357,,0.073,14,0,966444,46874,"whole sign-off once more with the renewed rows: SIGNOFF OPEN (30 passed; open: mutants 24 of 30); check_views_rev2 88 of 89 (verdict alone)"
release_1_6_extra_drc,2026-12-27,b6050d4,drc,,,,,0,,,"the kit's extra DRC rules alone on revision 2's GDS a3acb0638840 in the release run's clone: 3 of 3 items passed in 5809 s"
rev3_layout_1,2026-12-27,ba686ab,route_detail,,,,,0,,,"revision 3 from synthesis at eight threads with revision 2's settings in its own folder; macro leads 0.68 to 0.73 ns; clock check 29 of 30 (0.96 um default-width Metal2 on clknet_leaf_8__00656_ at (2106.1 802.0), 1.2 um from report FIFO entry 14's gate pin)"
rev3_layout_2,2026-12-27,817eb01,final,1.523,0.000,0.065,,0,965767,47064,"route ECO stage moved report FIFO entry 14's clock gate 1.44 um west and routed 4 nets again, 0 router violations; clock check 30 of 30 (386 trunk nets, 0 without the rule); whole sign-off before the bench patch: 22 passed, bench and its dependants failed on ID; setup +1.610 hold +0.029 (shift fast); crossings 11 of 11"
rev3_signoff_2,2026-12-27,0d1349f,signoff,1.610,,0.029,,0,965767,47064,"whole sign-off with the bench patch and --record: SIGNOFF FAIL (29 passed; failed: mutants 24 of 30, no pending row yet); bench 17 of 17, gate-level 24 of 24, power 120.92 mW, DRC 3 of 3, LVS 24 of 24; 18 exceptions on 16,578 endpoints; own checks of this run not ended when its machine was replaced"
release_1_7,2026-12-27,374576d,signoff,1.610,,0.029,,0,965767,47064,"release run from a clean clone on a machine without the development build's files: release 1.0 byte for byte its release's, revision 3 byte for byte the development build's; make signoff_rev3 gave SIGNOFF OPEN (30 passed; open: mutants 24 of 30; record 18 of 18); every own check passed (clock 30 of 30, three clock cases, floorplan 19 of 19, scan shift, four-state run, electromigration 0.421, the crossing case on release 1.0); check_views_rev3 88 of 89 (verdict alone)"
release_1_7,2026-12-28,374576d,release,1.610,,0.029,,0,965767,47064,"signoff run --release on revision 3: SIGNOFF FAIL (30 passed; failed: mutants); lock 2 of 2 and record 18 of 18 passed"
release_1_7_extra_drc,2026-12-28,374576d,drc,,,,,,,,"the kit's extra DRC rules alone on revision 3's GDS b6823b4ec34d in the release run's clone: ERROR, 2 of 3 items passed in 11685 s; the extra-rule step had not ended at sign-off's 180-minute time-out (patience 3), so those rules gave no verdict"
pad_vias_probe,2026-12-28,8ace4a6,drc,,,,,,,,"release 1.0's GDS rebuilt at 8ace4a6 (12_final 227f4d929109): a first version of check_ring_drc, band 250 to 400 um inside the die edge, kit main and maximal decks; clear of the cut TV1.a 9648, TV1.b 11624, TV2.a 2184, TV2.b 2934 at the twelve core supply pads, metal1_pin_Offgrid 220 in the kit's SRAM layout, pSD.d 10 at the core's east edge; the floorplan check's pad vias item on its final DEF: 24 of 26 vias fail"
release_1_8,2026-12-28,cd42293,signoff,1.610,,0.029,,0,965767,47064,"work tree at cd42293 with an empty build folder: revision 3 laid out again with the pad vias left out (final DEF differs from release 1.7's in 24 via arrays alone); make signoff_rev3 gave SIGNOFF OPEN (30 passed; open: mutants 24 of 30; record 18 of 18); every own check passed (clock 30 of 30, floorplan 20 of 20, scan shift, four-state run, electromigration 0.419, ring DRC with no marker clear of the cut and its case failing on TV1.a, TV1.b, TV2.a, TV2.b, the crossing case on release 1.0); IR 0.742%"
pad_vias_release_1_0,2026-12-28,cd42293,signoff,1.398,,0.085,,0,959137,46710,"release 1.0 laid out again with the pad vias left out, in the same work tree: make signoff gave SIGNOFF OPEN (30 passed; open: mutants; record 18 of 18); every own check passed (floorplan 20 of 20, electromigration 0.511, ring DRC with no marker clear of the cut, its case failing as it must); IR 0.725%"
release_1_9,2026-12-28,cd42293,signoff,0.227,,0.018,,0,972557,46041,"same work tree: speed grade 2 laid out again with the pad vias left out; make signoff_g2 gave SIGNOFF OPEN (31 passed; open: mutants; record 18 of 18); every own check passed (clock 30 of 30, floorplan 21 of 21, scan shift 9,635 flops 0 wrong, four-state run, electromigration 0.588, ring DRC with no marker clear of the cut and its case failing as it must); IR 0.872%"
release_1_8,2026-12-28,cd42293,release,1.610,,0.029,,0,965767,47064,"signoff run --release on revision 3 laid out again: SIGNOFF FAIL (30 passed; failed: mutants); lock 2 of 2 and record 18 of 18 passed"
release_1_8_extra_drc,2026-12-28,cd42293,drc,,,,,0,,,"the kit's extra DRC rules alone on release 1.8's GDS e03dd853cc0c with a patience of 9, in the same work tree: 3 of 3 items passed in 8146 s; 0 errors of the maximum rule set; 894 Pad.fR markers where a bond pad meets its I/O cell noted and not counted by sign-off"
