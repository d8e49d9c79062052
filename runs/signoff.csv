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
