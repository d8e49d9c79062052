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
