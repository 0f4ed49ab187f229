name,figure,value
acu,bench_row_updates_per_kcycle,8000
acu,bench_sustained_beats_per_kcycle,1000
acu,bench_uncontended_latency_cycles,14
acu,cell_area_um2,7742.26
acu,core_area_um2,14597.4
acu,die_area_um2,15134.8
acu,excepted_endpoints,340
acu,exceptions,26
acu,hold_slack_ns,0.011589
acu,max_delays_ns,12.943
acu,period_ns,0.943
acu,power_mw,103.436
acu,setup_slack_ns,0.141873
acu,synth_cells,40409
acu,timed_endpoints,39140
acu,wire_length_um,486348
acu_eco,cell_area_um2,7713.75
acu_eco,core_area_um2,14597.4
acu_eco,die_area_um2,15134.8
acu_eco,excepted_endpoints,340
acu_eco,exceptions,26
acu_eco,hold_slack_ns,0.010895
acu_eco,max_delays_ns,12.833
acu_eco,period_ns,0.833
acu_eco,power_mw,116.584
acu_eco,setup_slack_ns,0.032079
acu_eco,synth_cells,40378
acu_eco,timed_endpoints,39140
acu_eco,wire_length_um,492075
acu_eco_register,cell_area_um2,7713.75
acu_eco_register,core_area_um2,14597.4
acu_eco_register,die_area_um2,15134.8
acu_eco_register,excepted_endpoints,340
acu_eco_register,exceptions,26
acu_eco_register,hold_slack_ns,0.010894
acu_eco_register,max_delays_ns,12.833
acu_eco_register,period_ns,0.833
acu_eco_register,power_mw,116.585
acu_eco_register,setup_slack_ns,0.03107
acu_eco_register,synth_cells,40418
acu_eco_register,timed_endpoints,39142
acu_eco_register,wire_length_um,492619
acu_fast,bench_row_updates_per_kcycle,8000
acu_fast,bench_sustained_beats_per_kcycle,1000
acu_fast,bench_uncontended_latency_cycles,14
acu_fast,cell_area_um2,7742.26
acu_fast,core_area_um2,14597.4
acu_fast,die_area_um2,15134.8
acu_fast,excepted_endpoints,340
acu_fast,exceptions,26
acu_fast,hold_slack_ns,0.011589
acu_fast,max_delays_ns,12.833
acu_fast,period_ns,0.833
acu_fast,power_mw,116.262
acu_fast,setup_slack_ns,0.031873
acu_fast,synth_cells,40409
acu_fast,timed_endpoints,39140
acu_fast,wire_length_um,486348
