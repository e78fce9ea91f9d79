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
