run,flow commit,RTL commit,stage reached,WNS ns (setup),TNS ns,hold ns,global route overflow,router DRC,area um2,timed by
r01_first_placement,657079c,e2c2b51,detailed placement,0.169,0.000,0.110,-,-,3206460,router estimate (slow setup / fast hold)
r02_first_route,657079c,e2c2b51,fillers and GDS,0.627,0.000,0.037,0,0,3229234,sign-off slack (extracted)
r03_port_buffers,b361a04 less the scan_en repair,e2c2b51,fillers and GDS,0.400,0.000,0.109,0,0,-,sign-off slack (extracted)
r04_scan_enable_slew,b361a04,e2c2b51,fillers and GDS,0.435,0.000,0.110,0,0,3240491,sign-off slack (extracted)
r05_read_register_bands,6b98821,e2c2b51,fillers and GDS,0.777,0.000,0.095,0,0,3244050,sign-off slack (extracted)
r06_slew_margin,b90ad35,e2c2b51,fillers and GDS,0.713,0.000,0.091,0,0,3244645,sign-off slack (extracted)
r07_feed_points,239041d,59d17a4,fillers and GDS,0.173,0.000,0.104,0,0,3233837,sign-off slack (extracted)
r08_signoff,2ca5d0d,59d17a4,fillers and GDS,0.085,0.000,0.099,0,0,3235979,sign-off slack (extracted)
r09_slew_after_hold,2a1073d plus a second slew repair at global route (not kept),59d17a4,fillers and GDS,0.084,0.000,0.094,0,0,-,sign-off slack and electrical (extracted)
r10_designed_tree,923b948 before the fixed balance target,59d17a4,fillers and GDS,0.116,0.000,0.128,0,0,3242893,sign-off slack (extracted)
r11_post_route_repair,6a870b2,59d17a4,fillers and GDS,0.396,0.000,0.100,0,0,3243079,sign-off slack (extracted)
r12_ungated_without_join (not kept),6a870b2 with cts(branch_fanout) 6,59d17a4,fillers and GDS,0.228,0.000,-0.014,0,0,-,router extraction (sign-off not run); clk skew 1.02 ns
r20_eco_a (not kept),7ce876b on a copy of the base's 11_finish,dc79ce2 with eco/rtl.patch,detailed route (not closed),-34.996,-7073.380,-1.910,15246,56404,-,router extraction (sign-off not run)
r20_eco_b (not kept),7ce876b with eco(bin_density) 0.8,dc79ce2 with eco/rtl.patch,detailed route (not closed),-26.088,-6877.150,0.098,16307,44464,-,router extraction (sign-off not run)
r20_eco_e,40ef384 on a copy of the base's 11_finish,dc79ce2 with eco/rtl.patch,fillers and GDS,-10.634,-2467.003,0.007,congested,0,3252674,router extraction (sign-off not run); 2451 cells added (3.37%)
r20_eco_proved,643c469 on the base of build/flow (12_post_route),dc79ce2 with eco/rtl.patch,fillers and GDS,-13.296,-3877.764,0.083,6595 gcell edges over adjusted capacity,0,3257207,router extraction (sign-off not run); equiv PASS; 2188 cells added (3.05%)
r21_eco_run1 (not kept),fe9d47c with eco(bin_density) 0.8 and full setup repair,dc79ce2 with eco/rtl.patch,detailed route (not closed),-2.059,-,-,-,17530,-,placement estimate (router extraction not run); 1474 repair cells
r21_eco_run4,fe9d47c,dc79ce2 with eco/rtl.patch,detailed route (running),-3.908,-,0.105,-,-,-,placement estimate; 746 repair cells; leaf clock slew 0.266 ns at most
r13_signoff,417134a,59d17a4,fillers and GDS,0.396,0.000,0.100,0,0,3243079,sign-off slack (extracted); clean checkout; SIGNOFF PASS
r22_revb_signoff,69922c3,dc79ce2 with eco/rtl.patch,fillers and GDS,-10.883,-3034,0.025,congested (every signal net routed again),0,-,sign-off; SIGNOFF FAIL ddmc_revb; 2245 cells added and 468 removed (3.12%)
r24_revb_eco,3a18054,3e157ff with eco/rtl.patch,fillers and GDS,-0.504,-45.368,0.137,0,0,-,router extraction; 1600 cells added (2.23%)
r25_signoff,8cd2836,3e157ff,fillers and GDS,0.298,0.000,0.138,0,0,-,sign-off; clean checkout; SIGNOFF PASS ddmc; SIGNOFF FAIL ddmc_revb (setup -0.408 ns)
r23_base_room,3e157ff,3e157ff,fillers and GDS,0.298,0.000,0.138,0,0,-,sign-off slack (extracted); record only failed
r26_revb_fold,5500ae9,5500ae9 with eco/rtl.patch,fillers and GDS,-0.061,-0.100,0.138,0,0,746580,sign-off; SIGNOFF FAIL ddmc_revb (setup -0.061 ns; clock slew 234.5 ps at tt); 1298 cells added (1.81%)
r34_release,28cef5d,3e157ff (revision B with eco/rtl.patch),fillers and GDS,0.298 / 0.060,0.000,0.138,0,0,-,sign-off; clean checkout; SIGNOFF PASS ddmc and ddmc_revb; revision B 1264 cells added (1.76%)
r35_eco1,2c5b873 (GDS script of d2d02c7),3e157ff (revision B with eco/rtl.patch),fillers and GDS,0.003,0.000,0.137,-,0,-,router extraction; clean start with step lists; every step equal to r35_eco2; round 1 read -1.025 ns
r35_eco2,2c5b873 (GDS script of d2d02c7),3e157ff (revision B with eco/rtl.patch),fillers and GDS,0.003,0.000,0.137,-,0,-,router extraction; clean start with step lists; DEF bf03852f and GDS 7ddc2066 as r35_eco1
r35_replay_old,b7f70aa,3e157ff (revision B with eco/rtl.patch),first post-route round,-0.160,-0.579,0.137,-,0,-,router extraction; copy of r35_eco1 resumed without round 1's parasitics; round 1 read -0.452 ns from ddmc.def (round 2's layout) as r33 did; 14_eco_post_route.def equal to r33's
r35_replay_new,b1a2edb,3e157ff (revision B with eco/rtl.patch),first post-route round,-0.015,-0.034,0.137,-,0,-,router extraction; copy of r35_eco2 resumed the same way; round 1 read -1.025 ns from 13_eco.def; 14_eco_post_route.def equal to the clean starts'
r35_base_stopped,25200f6,-,stopped at the post-route parasitics,-,-,-,-,-,-,not timed; netlist copied from a shared folder that another build had just rewritten
r35_base1,25200f6,3e157ff,fillers and GDS,0.342,0.000,0.137,-,0,3249921,router extraction; clean start; DEF and netlist equal to the routed base of build/flow
r35_base2,25200f6,3e157ff,fillers and GDS,0.342,0.000,0.137,-,0,3249921,router extraction; clean start; every stage database equal to r35_base1; DEF 7dd12434 and GDS e4f28c00 as r35_base1
r35_eco3,25200f6,3e157ff (revision B with eco/rtl.patch),fillers and GDS,0.003,0.000,0.137,-,0,-,router extraction; clean start; removed cells equal to r35_eco1; DEF bf03852f and GDS 7ddc2066 as r35_eco1
r35_eco4,25200f6,3e157ff (revision B with eco/rtl.patch),fillers and GDS,0.003,0.000,0.137,-,0,-,router extraction; clean start; DEF bf03852f and GDS 7ddc2066 as r35_eco3
r35_spares,25200f6,3e157ff (revision B with eco/rtl.patch),13_eco (fillers),-0.553,-8.654,0.137,-,0,-,router extraction; make test-eco-spares on a base with four spare and dont_touch cells; ECO SPARES PASS
r35_spares_old_sweep,b7f70aa,3e157ff (revision B with eco/rtl.patch),stopped in the sweep,-,-,-,-,-,-,not timed; ODB-0362 on the dont_touch cell held_buf
r35_spares_no_name_rule,25200f6 with the spare_ name rule taken out,3e157ff (revision B with eco/rtl.patch),13_eco (fillers),-0.237,-0.834,0.137,-,0,-,router extraction; spare_1_buf removed; ECO SPARES FAIL as intended
r35_spares_old_holds,25200f6 with the old dont_touch holds,3e157ff (revision B with eco/rtl.patch),13_eco (fillers),-0.553,-8.654,0.137,-,0,-,router extraction; three cells lost dont_touch; ECO SPARES FAIL as intended
r36_spare_trial,40ae346 (scratch stages),3e157ff,finish (fillers),-,-,-,-,0,-,router; first spare stage on the 1.0 base's first placement; 49 clusters; no sign-off
r36_spare_base,03f913f,d74ba22,fillers and GDS,0.325,0.000,0.115,0,0,-,sign-off; SIGNOFF FAIL ddmc on record only (power and wire length of 1.0); 55 clusters 770 spares; own checks 12 of 12
r37_revb_respun,03f913f,d74ba22 (revision B with eco/rtl.patch),fillers and GDS,-0.483,-64.110,0.115,0,0,-,sign-off; SIGNOFF FAIL ddmc_revb on setup (270 endpoints); 1302 cells added (1.79%); layout rebuilt under the run by a second make
r38a_revb_margin08,6bdeba7,d74ba22 (revision B with eco/rtl.patch),fillers and GDS,-0.153,-0.442,0.115,0,0,-,sign-off; SIGNOFF FAIL ddmc_revb on setup (3 endpoints); 1308 cells added (1.80%); own checks 7 of 7
r38b_revb_margin10,03f913f with 1.0 ns margin,d74ba22 (revision B with eco/rtl.patch),first post-route round,-0.602,-8.319,-,-,0,-,router extraction; stopped after round 1; 1133 cells added in the first stage
r38c_base_span1600,03f913f with a 1600 um ungated span,d74ba22,fillers and GDS,0.003,0.000,-0.019,0,0,-,router extraction; port registers 0.98 ns apart; span set back
r39a_revc_first,e2db19d,d74ba22 (revision C with eco/revc/rtl.patch),fillers and GDS,-0.153,-0.442,0.115,0,0,-,sign-off --only electrical and slack; EDGE net slew 3.1 ns (0.75 limit); layout changed under a whole run that was stopped
r39_revc_metal,ec8bb31,d74ba22 (revision C with eco/revc/rtl.patch),metal-only route and GDS,-0.153,-0.442,0.115,-,0,-,sign-off; SIGNOFF OPEN ddmc_revc (29 passed; setup pending with revision B's paths); own checks 9 of 9
r40_trial_round4,5ddab5a's post-route stage on r38's layout,d74ba22 (revision B with eco/rtl.patch),fillers and GDS,0.004,0.000,0.115,-,0,-,router extraction; a fourth post-route round with the fillers removed after the repair (27 cells resized); not kept
r40_revb,5ddab5a,d74ba22 (revision B with eco/rtl.patch),fillers and GDS,0.190,0.000,0.115,-,0,-,sign-off; every group passed but slack on its stale pending row (since removed); 1357 cells added (1.86%); own checks 7 of 7
r40_revc,5ddab5a,d74ba22 (revision C with eco/revc/rtl.patch),metal-only route and GDS,0.190,0.000,0.115,-,0,-,sign-off; SIGNOFF PASS ddmc_revc (30 passed); 50 nets edited and 48 rerouted; own checks 9 of 9
r41_release_base,1ee48a4,d74ba22,fillers and GDS,0.325,0.000,0.115,-,0,-,sign-off --release from a clean clone; SIGNOFF PASS ddmc (29 passed); own checks 12 of 12
r41_release_revb,1ee48a4,d74ba22 (revision B with eco/rtl.patch),fillers and GDS,0.190,0.000,0.115,-,0,-,sign-off --release from a clean clone; SIGNOFF PASS ddmc_revb (30 passed); 1.86% cells; own checks 7 of 7
r41_release_revc,1ee48a4,d74ba22 (revision C with eco/revc/rtl.patch),metal-only route and GDS,0.190,0.000,0.115,-,0,-,sign-off --release from a clean clone; SIGNOFF PASS ddmc_revc (30 passed); own checks 9 of 9
r43_sizing_trial,1ae9855 (spare sizes held from 80b9b91),2368751,fillers and GDS,0.289,0.000,0.115,-,-,3254382,router extraction; sizing stage on release 1.1's RTL and tree; cell power 59.53 mW (first form of the stage; it grew two spare flops)
r43_gating_trial,80b9b91 (release 1.1's tree),60583ac (gated RTL),fillers and GDS,-0.111,-,0.104,-,-,3252856,router extraction; clk insertion 4.84 ns and port skew 1.90 ns; cell power 45.43 mW (sign-off power)
r43_tree_trial_1,d8ea5e8 (tree on release 1.1's placement),2368751,global route,0.640,-,0.099,-,-,-,tree stage log; clock power 15.17 mW; insertion 3.449 ns skew 0.441 ns
r43_tree_trial_2,f0dcf14,2368751,fillers and GDS,0.667,-,0.091,-,-,-,global route figures; clock power 15.72 mW; insertion 3.482 ns skew 0.241 ns
r43_tree_trial_3,scratch netlist with four trial gates,2368751,clock tree,-,-,-,-,-,-,placement estimates only; gated banks within -0.035 to +0.060 ns of their neighbours
r43_tree_trial_4,a3171c5,2368751,fillers and GDS,0.739,-,0.094,-,-,-,global route figures; clock power 15.90 mW; power 185.65 mW; insertion 3.481 ns skew 0.264 ns
r43_tree_trial_5,a3171c5 with leaves held to 0.21 ns,2368751,fillers and GDS,0.369,-,0.094,-,-,-,global route figures; clock power 16.06 mW; not kept
r43_integration,f9dd2a2,60583ac,fillers and GDS,0.829,0.000,0.098,-,0,-,sign-off slack PASS; electrical FAIL (56 clock pins over 0.75 ns); clocks FAIL (9 pins over 150 ps at tt); cell power 43.20 mW
r44_tree_candidate_2,side branch before e737b86 (hung gates on the trunk net),60583ac,fillers and GDS,-,-,-,-,-,-,post-route electrical passed; insertion 4.002 ns skew 0.680 ns; sign-off not run
r44_tree_candidate_3,side branch before e737b86 (one hung root),60583ac,fillers and GDS,0.474,0.000,0.112,-,0,-,sign-off slack and electrical PASS; clocks FAIL (12 pins up to 162.7 ps at tt); insertion 3.858 ns skew 0.873 ns
r44_tree_candidate_4,e737b86 (side branch),60583ac,fillers and GDS,-0.141,-,0.112,-,0,-,sign-off slack FAIL (ahb_hresetn into a lifted gate); electrical PASS; clocks FAIL 157.2 ps
r44_first,bf048b3^ (spread gates with their own subtree fed at the leaves),60583ac,fillers and GDS,0.471,0.000,0.082,-,0,-,sign-off slack and electrical PASS; clocks FAIL port skew 0.609 ns
r44,bf048b3,60583ac,fillers and GDS,0.767,0.000,0.099,-,0,-,sign-off slack electrical clocks PASS; insertion 3.519 ns port skew 0.680 ns
r45_base,bf048b3,60583ac,fillers and GDS,0.767,0.000,0.099,-,0,-,whole sign-off: 28 passed; rtl ERROR (a memory with four write clocks); power 123.4 mW
r46_base,847feb6,847feb6,fillers and GDS,0.477,0.000,0.067,-,0,721590,whole sign-off --record: SIGNOFF PASS ddmc (29 passed); cell power 43.17 mW; own checks 13 of 13
r46_revb,847feb6,847feb6 (revision B with eco/rtl.patch),fillers and GDS,-,-,0.098,-,0,-,whole sign-off stopped after clocks FAIL (76 clock pins up to 164 ps at tt); slack electrical equiv passed; 2.00% cells; own checks 7 of 7
r46_revc_first,847feb6 with metal_edit fixes of 5827ba3,847feb6 (revision C),metal-only route and GDS,-,-,-,-,0,-,three query stops by name on revision B of r46 before 5827ba3; then 26 spares 52 nets proved and routed
r47_base_trial,486707f with leaves beside the room sized for eight flops (not committed),847feb6,fillers and GDS,-0.160,-,0.107,-,0,-,sign-off slack FAIL (map_ready port path); clocks FAIL port skew 0.505 ns; not kept
r48_revb_trial,486707f with ECO settings not committed (eight a leaf; 40 leaves within 120 um),847feb6 (revision B),fillers and GDS,-,-,0.096,-,0,-,59 new registers over the ECO's slew target; 2.02% cells (FAIL); not kept
r49_rebuild,635ad24,847feb6,fillers and GDS,-,-,-,-,0,-,base and revision B rebuilt: DEFs equal r46's; revision C remade (26 spares 52 nets)
r50_base_trial,635ad24 with leaves sized by the sums they clock (not committed),847feb6,fillers and GDS,0.457,0.000,0.092,-,0,-,sign-off slack electrical PASS; clocks FAIL port skew 0.518 ns and 10 pins up to 157.5 ps at tt; not kept
r51_revc,6bbf65c,847feb6 (revision C with eco/revc/rtl.patch),metal-only route and GDS,-,-,-,-,0,-,sign-off frozen equiv slack PASS; electrical FAIL 13 pins up to 0.957 ns; clocks open (revision B's leaves); r49's revision C had 17 pins up to 0.992 ns
r52_revb,42abcfa with the ECO's leaf limit (committed in 9f6486a),847feb6 (revision B),fillers and GDS,0.263,-,0.066,-,0,-,sign-off slack electrical PASS; clocks FAIL 22 pins up to 162.7 ps at tt; cells 1435 (2.03%) FAIL
r53_revb,42abcfa with the leaf limit and the check after placement (committed in 9f6486a),847feb6 (revision B),fillers and GDS,-,-,-,-,0,-,10 registers handed on and 8 leaves left over the limit; cells 1437 (2.03%) FAIL; not signed off
r54_base,a0af48d,847feb6,fillers and GDS,0.476,0.000,0.052,-,0,-,whole sign-off --record SIGNOFF PASS 29 passed; cell power 43.89 mW; power 124.26 mW; port skew 0.439 ns; own checks 13 of 13
r54_revb,a0af48d with ECO slew margins 20/10% (not kept),847feb6 (revision B),fillers and GDS,0.053,-,0.050,-,0,-,sign-off slack electrical PASS; clocks PASS but for the pending row; cells 1433 (2.03%) FAIL
r55_revb,9f6486a without the last round,847feb6 (revision B),fillers and GDS,-0.058,-0.058,0.051,-,0,-,sign-off electrical clocks PASS; slack FAIL one path fold_doppler[0] to result_sum[12]; cells 1401 (1.98%)
r56_revc,e29e216 before moving the decode's loads,847feb6 (revision C),metal-only route and GDS,-,-,-,-,0,-,electrical FAIL 10 pins up to 2.834 ns (ahb_hwdata[5] from its input buffer 862 um away) and the decode at 0.831 ns
r57_revb,9f6486a with the last round buffering new cells only,847feb6 (revision B),fillers and GDS,-0.048,-,-,-,0,-,stage report only; cells 1401
r58_revb,9f6486a,847feb6 (revision B),fillers and GDS,-0.048,-,-,-,0,-,stage report (post-route round on sign-off parasitics); the same path; cells 1401 (1.98%); rebuilt as r66
r59_revc,e29e216,847feb6 (revision C),metal-only route and GDS,-,-,-,-,0,-,electrical FAIL 3 pins up to 1.898 ns and input12899 at 103.6 fF (ahb_hwdata[5]); strobe and decode within the limit
r60a_revb,e29e216 with setup margin 0.3 ns and few-cell repair before routing (not kept),847feb6 (revision B),ECO placement,-,-,-,-,-,-,repair before routing changed nothing (-0.229 ns by estimate); stopped
r60b_revb,e29e216 with setup margin 0.2 ns (copy of the build; not kept),847feb6 (revision B),fillers and GDS,-0.087,-,-,-,0,-,stage report; cells 1391 (1.96%)
r62_revb,e29e216 with base gates resized in place in the last round (not kept),847feb6 (revision B),fillers and GDS,-0.049,-0.049,-,-,0,-,sign-off slack FAIL; one gate kept in the first round and undone in the second
r63_revb,as r62 with four rounds (not kept),847feb6 (revision B),second post-route round,-0.066,-,-,-,-,-,stopped at the placement check: resized base gate _087234_ overlaps _057233_
r64_revb,as r63 with the ECO room's padding kept (not kept),847feb6 (revision B),second post-route round,-0.066,-,-,-,-,-,stopped at the same placement check
r65_revb,as r64 with freed gates put back at their places (not kept),847feb6 (revision B),second post-route round,-0.066,-,-,-,-,-,stopped at the same placement check
r68_base,69822ae (spare cluster beside the AHB ports),847feb6,fillers and GDS,0.414,-,0.097,-,0,725286,whole sign-off --record SIGNOFF PASS 29 passed; power 124.29 mW; cell power 43.91 mW
r68_revb,69822ae,847feb6 (revision B),fillers and GDS,-0.041,-0.056,0.100,-,0,-,last round's own estimate; cells 1442 (2.03%); not signed off
r68_revc,69822ae with the IRQ reset from a copy below met4,847feb6 (revision C),metal route,-,-,-,-,77,-,metal-only route: 7 violations in round 1 and 77 after round 3; no layout
r69_base,69822ae with 1.25 ns setup room on result_sum (not kept),847feb6,fillers and GDS,0.396,-,0.065,-,0,-,sign-off electrical FAIL (2 clock leaf inputs 0.85 ns) and clocks FAIL (port skew 0.534 ns); power 124.08 mW
r69_revb,as r69 (not kept),847feb6 (revision B),first post-route round,-,-,-,-,-,-,stopped with its base; 1434 cells before routing
r70_revb,69822ae with eco(max_fanout) 1000 (copy of the build),847feb6 (revision B),fillers and GDS,0.054,0.000,0.097,-,0,-,sign-off slack and clocks PASS; electrical FAIL (u_peak_tracker.pair_sum[29] 13 pins 0.96 ns); cells 1370 (1.93%)
r70_revc,as r70,847feb6 (revision C),metal edit,-,-,-,-,-,-,stopped at the edit: the IRQ_STATUS read decode runs on met4
r71_revb,as r70 with 30% slew margin in both post-route rounds (not kept),847feb6 (revision B),fillers and GDS,0.002,-,-,-,0,-,last round's own estimate; cells 1440 (2.03%)
r72_revb,as r70 with 30% slew margin in the last round (not kept),847feb6 (revision B),fillers and GDS,-0.428,-,-,-,0,-,last round's own estimate; cells 1425 (2.01%)
r73_revb,0844061,847feb6 (revision B),fillers and GDS,0.054,0.000,0.097,-,0,737152,whole sign-off --record SIGNOFF PASS 30 passed; cells 1.94% (1372 by the ECO's count); power 125.59 mW
r73c_revc,0844061 with met4 nets kept and a branch (copy of the build; not kept),847feb6 (revision C),metal route,-,-,-,-,-,-,no access point for the branch's first pin (DRT-0073)
r73d_revc,as r73c with the net's shapes at the pin left out of the session (not kept),847feb6 (revision C),metal route,-,-,-,-,264,-,cut shorts at the pin and shorts beside the moved decode's gate: 63 then 138 and 264
r74_revc,as r73c with walled pins passed over (not kept),847feb6 (revision C),metal route,-,-,-,-,139,-,pins walled in each round; then 40 and 139 faults
r75_revc,as r74 with the decode carried without moving loads (not kept),847feb6 (revision C),fillers and GDS,-,-,-,-,0,-,sign-off electrical FAIL: ahb_hwdata[5] inverter pair 10 pins 1.17 ns
r76_revc,as r75 with ahb_hwdata[5] carried by a buffer (not kept),847feb6 (revision C),fillers and GDS,-,-,-,-,0,-,sign-off electrical FAIL: enable decode gate 7 pins 0.92 ns
r77_revc,as r76 with decode loads beyond 10 um moved (not kept),847feb6 (revision C),metal route,-,-,-,-,28,-,8 then 28 faults
r78_revc,as r77 with every reused net keeping its wiring (not kept),847feb6 (revision C),metal route,-,-,-,-,-,-,most tap pins walled in; every pin of the clear strobe
r79_revc,as r77 with decode loads beyond 30 um moved (not kept),847feb6 (revision C),fillers and GDS,-,-,-,-,0,-,sign-off electrical FAIL: decode gate 12 pins 0.825 ns
r80_revc,as r79 with carried nets keeping their wiring (not kept),847feb6 (revision C),fillers and GDS,-,-,-,-,0,-,routed clean; not signed off
r81_revc,as r80 with the decode carried and kept (not kept),847feb6 (revision C),fillers and GDS,0.054,-,-,-,0,-,sign-off electrical FAIL: new flop's output 3 pins 0.762 ns; frozen slack equiv PASS
r82_revc,as r81 with flop outputs carried (not kept),847feb6 (revision C),metal route,-,-,-,-,55,-,logic spares 159 to 208 um away
r83_revc,as r82 with flop buffers before carriers (not kept),847feb6 (revision C),metal route,-,-,-,-,55,-,as r82
r84_revc,8ca61b5,847feb6 (revision C),fillers and GDS,0.054,0.000,0.097,-,0,-,whole sign-off --record FAIL: electrical 6 pins 0.7555 ns (IRQ_STATUS read decode branch); own checks 9 of 9
r85_revc,as r84 with the status decode carried by a buffer (not kept),847feb6 (revision C),metal route,-,-,-,-,48,-,48 faults
r86_revc,as r84 with the two read terms in the cluster nearest the decodes (not kept),847feb6 (revision C),metal route,-,-,-,-,69,-,69 faults round the changed nets
r87_revc,as r84 with each branch started from the net's driver where open (not kept),847feb6 (revision C),metal route,-,-,-,-,50,-,50 faults round the changed nets
r88a_base,4d3d474,4d3d474,fillers and GDS,0.364,-,0.111,-,0,-,sign-off electrical FAIL: 3 pins over at ss (load_slew22009/A 1.083 ns) on a net built on a 2 mm detour round the east edge; slack PASS; power 124.46 mW
r88_base,2ed0775,4d3d474,fillers and GDS,0.354,0.000,0.111,-,0,718642,whole sign-off --record SIGNOFF PASS 29 passed; power 124.46 mW; cell power 44.08 mW
r88c1_revc,2ed0775 with the clear strobe from any IRQ_STATUS bit (copy of the build; not kept),4d3d474 (revision C),metal route,-,-,-,-,1954,-,688 faults in round 1 round the EDGE cluster beside the tracker and the register file's nearest cluster; 1954 after round 3
r88c2_revc,as r88c1 with the EDGE cluster beside the tracker passed over by hand (not kept),4d3d474 (revision C),metal route,-,-,-,-,-,-,route stopped: a walled pin written with escaped brackets matched no tap (DRT-0073 on u_window.first_delay[3]/D)
r88c3_revc,as r88c2 with walled names unescaped (not kept),4d3d474 (revision C),metal route,-,-,-,-,1338,-,211 faults in round 1 then 1388 and 1338; 79 round the IRQ_ENABLE mux beside the enable decode's carrier
r88c4_revc,as r88c3 with clusters chosen by the pins round them and the mux away from the carrier (not kept),4d3d474 (revision C),fillers and GDS,0.196,-,0.110,-,0,-,routed clean in two rounds; electrical FAIL: write enable nand2_1 0.836 ns and the new flops' reset 0.789 ns (25 pins); slack and frozen PASS
r88c5_revc,as r88c4 with the mux chosen first and the decode's carrier away from it and a reset copy per flop (not kept),4d3d474 (revision C),metal route,-,-,-,-,1050,-,761 faults in round 1 then 2016 and 1050 in the mux's cluster
r88c6_revc,as r88c5 with the IRQ_STATUS[5] gates away from the mux (not kept),4d3d474 (revision C),metal route,-,-,-,-,4746,-,815 faults in round 1 then 2147 and 4746 in the mux's cluster
r88c7_revc,as r88c4 with a reset copy per flop; the write enable carried and the buffered clear strobe not (not kept),4d3d474 (revision C),fillers and GDS,0.196,-,0.110,-,0,-,routed clean in two rounds; electrical FAIL: write enable 9 pins 0.92 ns (its branch ran 115 um); slack PASS
r88c8_revc,as r88c7 with the mux beside the write enable and no carrier for it (not kept),4d3d474 (revision C),metal route,-,-,-,-,6589,-,841 faults in round 1 then 2321 and 6589 in the mux's cluster
r88c9_revc,as r88c7 with the write enable's loads beyond 10 um moved to its carrier (copy of the build),4d3d474 (revision C),fillers and GDS,0.196,-,0.110,-,0,-,routed clean in two rounds; electrical and slack PASS on r88a_revb; rebuilt byte for byte in the working copy
r88a_revb,2ed0775,4d3d474 (revision B),fillers and GDS,0.198,0.000,0.110,-,0,-,whole sign-off --record FAIL: goals eco_cell_change_pct 2.0572 (1452 added; 254 removed); the other 29 groups PASS; power 125.70 mW
r88b_revb,2ed0775 with eco(setup_margin) 0.10 then 0.05 (copy of the build; not kept),4d3d474 (revision B),ECO stage 13,-,-,-,-,-,-,repair before routing 288 then 287 cells: the buffering step took 181 and 180 buffers either way
r88_revb,5c9c739 (third round of proof samples before whole cones),4d3d474 (revision B),fillers and GDS,0.198,0.000,0.109,-,0,730390,whole sign-off --record SIGNOFF PASS 30 passed; cells 1.82% (1285 added; 204 removed); power 125.69 mW; own checks 7 of 7
