name,figure,value
mee_slice,bench_busy_end_ns,13667.7
mee_slice,bench_busy_start_ns,6388.3
mee_slice,bench_idle_end_ns,9731.1
mee_slice,bench_idle_start_ns,7011.1
mee_slice,bench_lanes,2
mee_slice,bench_line_cycles,24.78
mee_slice,bench_read_latency_cycles,51
mee_slice,lane_line_cycles,49.56
