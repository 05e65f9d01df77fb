name,figure,value
mee_slice,bench_busy_end_ns,22207.8
mee_slice,bench_busy_start_ns,19379
mee_slice,bench_idle_end_ns,9808.7
mee_slice,bench_idle_start_ns,7088.7
mee_slice,bench_lanes,2
mee_slice,bench_line_cycles,25
mee_slice,bench_read_latency_cycles,51
mee_slice,cell_area_um2,26697.7
mee_slice,core_area_um2,43703.8
mee_slice,die_area_um2,49993.1
mee_slice,excepted_endpoints,1320
mee_slice,exceptions,12
mee_slice,hold_slack_ns,0.009641
mee_slice,lane_line_cycles,50
mee_slice,max_delays_ns,0.68
mee_slice,period_ns,0.68
mee_slice,power_mw,112.501
mee_slice,setup_slack_ns,0.013434
mee_slice,synth_cells,127631
mee_slice,timed_endpoints,138080
mee_slice,wire_length_um,1.49873e+06
