name,figure,value
ddmc,bench_block_cycles,65731
ddmc,bench_handoff_cycles,7
ddmc,bench_pass_cycles,16432
ddmc,cell_area_um2,725286
ddmc,cell_power_mw,43.9092
ddmc,core_area_um2,5.25204e+06
ddmc,die_area_um2,5.35064e+06
ddmc,die_aspect_ratio,1.38737
ddmc,excepted_endpoints,144
ddmc,exceptions,10
ddmc,hold_slack_ns,0.096592
ddmc,max_delays_ns,59.4339
ddmc,period_ns,9.4339
ddmc,power_mw,124.289
ddmc,setup_slack_ns,0.414253
ddmc,synth_cells,57884
ddmc,timed_endpoints,50930
ddmc,wire_length_um,2.72677e+06
ddmc_revb,bench_block_cycles,65731
ddmc_revb,bench_handoff_cycles,7
ddmc_revb,bench_pass_cycles,16432
ddmc_revb,cell_area_um2,737152
ddmc_revb,core_area_um2,5.25204e+06
ddmc_revb,die_area_um2,5.35064e+06
ddmc_revb,die_aspect_ratio,1.38737
ddmc_revb,eco_cell_change_pct,1.9355
ddmc_revb,excepted_endpoints,144
ddmc_revb,exceptions,10
ddmc_revb,hold_slack_ns,0.096592
ddmc_revb,max_delays_ns,59.4339
ddmc_revb,period_ns,9.4339
ddmc_revb,power_mw,125.59
ddmc_revb,setup_slack_ns,0.053825
ddmc_revb,synth_cells,61002
ddmc_revb,timed_endpoints,51912
ddmc_revb,wire_length_um,2.80175e+06
ddmc_revc,bench_block_cycles,65731
ddmc_revc,bench_handoff_cycles,7
ddmc_revc,bench_pass_cycles,16432
ddmc_revc,cell_area_um2,737152
ddmc_revc,core_area_um2,5.25204e+06
ddmc_revc,die_area_um2,5.35064e+06
ddmc_revc,die_aspect_ratio,1.38737
ddmc_revc,excepted_endpoints,144
ddmc_revc,exceptions,10
ddmc_revc,hold_slack_ns,0.096592
ddmc_revc,max_delays_ns,59.4339
ddmc_revc,period_ns,9.4339
ddmc_revc,power_mw,125.612
ddmc_revc,setup_slack_ns,0.053412
ddmc_revc,synth_cells,60505
ddmc_revc,timed_endpoints,51920
ddmc_revc,wire_length_um,2.80573e+06
