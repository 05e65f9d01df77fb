name,figure,value
mee_slice,bench_busy_end_ns,13660.9
mee_slice,bench_busy_start_ns,6389.6
mee_slice,bench_idle_end_ns,9729.8
mee_slice,bench_idle_start_ns,7009.8
mee_slice,bench_lanes,2
mee_slice,bench_line_cycles,24.752
mee_slice,bench_read_latency_cycles,51
mee_slice,cell_area_um2,26145.8
mee_slice,core_area_um2,43703.8
mee_slice,die_area_um2,49993.1
mee_slice,excepted_endpoints,1312
mee_slice,exceptions,12
mee_slice,hold_slack_ns,0.015349
mee_slice,lane_line_cycles,49.504
mee_slice,max_delays_ns,0.68
mee_slice,period_ns,0.68
mee_slice,power_mw,102.546
mee_slice,setup_slack_ns,0.019321
mee_slice,synth_cells,127153
mee_slice,timed_endpoints,135794
mee_slice,wire_length_um,1.50505e+06
