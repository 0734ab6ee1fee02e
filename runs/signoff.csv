name,figure,value
huasco_tile,bench_mvm_cycles,79.89
huasco_tile,cell_area_um2,15607.9
huasco_tile,core_area_um2,34537.5
huasco_tile,die_area_um2,36195
huasco_tile,excepted_endpoints,4870
huasco_tile,exceptions,12
huasco_tile,hold_slack_ns,0.000571
huasco_tile,max_delays_ns,11.25
huasco_tile,period_ns,1.25
huasco_tile,power_mw,27.7102
huasco_tile,setup_slack_ns,0.013378
huasco_tile,synth_cells,96078
huasco_tile,timed_endpoints,82800
huasco_tile,wire_length_um,847722
