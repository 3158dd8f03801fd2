name,figure,value
mpr,bench_frame_cycles,100
mpr,bench_latency_cycles,14
mpr,cell_area_um2,8280.86
mpr,core_area_um2,26409.2
mpr,die_area_um2,27851.8
mpr,excepted_endpoints,236
mpr,exceptions,10
mpr,hold_slack_ns,0.003004
mpr,max_delays_ns,1
mpr,period_ns,1
mpr,power_mw,85.891
mpr,setup_slack_ns,0.024461
mpr,synth_cells,54281
mpr,timed_endpoints,36710
mpr,wire_length_um,250904
