name,figure,value
acu,bench_row_updates_per_kcycle,8000
acu,bench_sustained_beats_per_kcycle,1000
acu,bench_uncontended_latency_cycles,14
acu,cell_area_um2,7793.68
acu,core_area_um2,14597.4
acu,die_area_um2,15134.8
acu,excepted_endpoints,340
acu,exceptions,26
acu,hold_slack_ns,0.008554
acu,max_delays_ns,12.943
acu,period_ns,0.943
acu,power_mw,107.889
acu,setup_slack_ns,0.046828
acu,synth_cells,41235
acu,timed_endpoints,39140
acu,wire_length_um,497640
