name,figure,value
ddmc,bench_block_cycles,65731
ddmc,bench_handoff_cycles,7
ddmc,bench_pass_cycles,16432
ddmc,cell_area_um2,718642
ddmc,cell_power_mw,44.0785
ddmc,core_area_um2,5.25204e+06
ddmc,die_area_um2,5.35064e+06
ddmc,die_aspect_ratio,1.38737
ddmc,excepted_endpoints,144
ddmc,exceptions,10
ddmc,hold_slack_ns,0.110623
ddmc,max_delays_ns,59.4339
ddmc,period_ns,9.4339
ddmc,power_mw,124.458
ddmc,setup_slack_ns,0.35369
ddmc,synth_cells,57596
ddmc,timed_endpoints,50936
ddmc,wire_length_um,2.76913e+06
ddmc_revb,bench_block_cycles,65731
ddmc_revb,bench_handoff_cycles,7
ddmc_revb,bench_pass_cycles,16432
ddmc_revb,cell_area_um2,730385
ddmc_revb,core_area_um2,5.25204e+06
ddmc_revb,die_area_um2,5.35064e+06
ddmc_revb,die_aspect_ratio,1.38737
ddmc_revb,eco_cell_change_pct,1.8206
ddmc_revb,excepted_endpoints,144
ddmc_revb,exceptions,10
ddmc_revb,hold_slack_ns,0.108628
ddmc_revb,max_delays_ns,59.4339
ddmc_revb,period_ns,9.4339
ddmc_revb,power_mw,125.691
ddmc_revb,setup_slack_ns,0.197898
ddmc_revb,synth_cells,61149
ddmc_revb,timed_endpoints,51906
ddmc_revb,wire_length_um,2.837e+06
ddmc_revc,bench_block_cycles,65731
ddmc_revc,bench_handoff_cycles,7
ddmc_revc,bench_pass_cycles,16432
ddmc_revc,cell_area_um2,730385
ddmc_revc,core_area_um2,5.25204e+06
ddmc_revc,die_area_um2,5.35064e+06
ddmc_revc,die_aspect_ratio,1.38737
ddmc_revc,excepted_endpoints,144
ddmc_revc,exceptions,10
ddmc_revc,hold_slack_ns,0.108628
ddmc_revc,max_delays_ns,59.4339
ddmc_revc,period_ns,9.4339
ddmc_revc,power_mw,125.72
ddmc_revc,setup_slack_ns,0.196893
ddmc_revc,synth_cells,61401
ddmc_revc,timed_endpoints,51914
ddmc_revc,wire_length_um,2.84148e+06
