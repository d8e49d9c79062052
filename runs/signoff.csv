name,figure,value
mcdi,bench_cycles,23017
mcdi,bench_cycles_per_block,256
mcdi,cell_area_um2,15931
mcdi,core_area_um2,40787.8
mcdi,die_area_um2,42551.4
mcdi,excepted_endpoints,6970
mcdi,exceptions,9
mcdi,hold_slack_ns,0.005333
mcdi,max_delays_ns,12.727
mcdi,period_ns,0.909
mcdi,power_mw,85.1261
mcdi,setup_slack_ns,0.026138
mcdi,synth_cells,81105
mcdi,timed_endpoints,88788
mcdi,wire_length_um,876086
mcdi-eco,bench_cycles,23017
mcdi-eco,bench_cycles_per_block,256
mcdi-eco,cell_area_um2,16120.3
mcdi-eco,core_area_um2,40787.8
mcdi-eco,die_area_um2,42551.4
mcdi-eco,excepted_endpoints,6864
mcdi-eco,exceptions,9
mcdi-eco,hold_slack_ns,0.003034
mcdi-eco,max_delays_ns,12.727
mcdi-eco,period_ns,0.909
mcdi-eco,power_mw,116.911
mcdi-eco,setup_slack_ns,0.017143
mcdi-eco,synth_cells,85954
mcdi-eco,timed_endpoints,88448
mcdi-eco,wire_length_um,872966
mcdi-metal,bench_cycles,23017
mcdi-metal,bench_cycles_per_block,256
mcdi-metal,cell_area_um2,15817
mcdi-metal,core_area_um2,40787.8
mcdi-metal,die_area_um2,42551.4
mcdi-metal,excepted_endpoints,6872
mcdi-metal,exceptions,9
mcdi-metal,hold_slack_ns,0.012451
mcdi-metal,max_delays_ns,12.727
mcdi-metal,period_ns,0.909
mcdi-metal,power_mw,85.1324
mcdi-metal,setup_slack_ns,0.030115
mcdi-metal,synth_cells,81313
mcdi-metal,timed_endpoints,88580
mcdi-metal,wire_length_um,876857
