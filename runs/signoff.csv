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
mpr_1g1,bench_frame_cycles,100
mpr_1g1,bench_latency_cycles,14
mpr_1g1,cell_area_um2,8370.23
mpr_1g1,core_area_um2,26409.2
mpr_1g1,die_area_um2,27851.8
mpr_1g1,excepted_endpoints,236
mpr_1g1,exceptions,10
mpr_1g1,hold_slack_ns,0.003082
mpr_1g1,max_delays_ns,0.909
mpr_1g1,period_ns,0.909
mpr_1g1,power_mw,84.8006
mpr_1g1,setup_slack_ns,0.001116
mpr_1g1,synth_cells,55981
mpr_1g1,timed_endpoints,38466
mpr_1g1,wire_length_um,256586
mpr_wide,bench_frame_cycles,100
mpr_wide,bench_latency_cycles,14
mpr_wide,cell_area_um2,8390.18
mpr_wide,core_area_um2,26160
mpr_wide,die_area_um2,27597
mpr_wide,excepted_endpoints,236
mpr_wide,exceptions,10
mpr_wide,hold_slack_ns,0.00326
mpr_wide,max_delays_ns,1
mpr_wide,period_ns,1
mpr_wide,power_mw,77.5084
mpr_wide,setup_slack_ns,0.009944
mpr_wide,synth_cells,55981
mpr_wide,timed_endpoints,38584
mpr_wide,wire_length_um,248505
