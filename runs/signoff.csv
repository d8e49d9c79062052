name,figure,value
mcdi,bench_cycles,23017
mcdi,bench_cycles_per_block,256
mcdi,cell_area_um2,16092.6
mcdi,core_area_um2,40787.8
mcdi,die_area_um2,42551.4
mcdi,excepted_endpoints,6826
mcdi,exceptions,9
mcdi,hold_slack_ns,0.004747
mcdi,max_delays_ns,12.727
mcdi,period_ns,0.909
mcdi,power_mw,116.867
mcdi,setup_slack_ns,0.028754
mcdi,synth_cells,85791
mcdi,timed_endpoints,88368
mcdi,wire_length_um,866015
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
