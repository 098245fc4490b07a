name,figure,value
fde,bench_busy_end_ns,23791
fde,bench_busy_start_ns,16325
fde,bench_cycles_per_sample,2
fde,bench_latency_cycles,166
fde,bench_residual_after,1.22291e+06
fde,bench_residual_before,3.10638e+08
fde,bench_stream_end_ns,24429
fde,bench_stream_start_ns,15842
fde,bench_update_blocks,4
fde,cell_area_um2,12018.8
fde,core_area_um2,23083.5
fde,die_area_um2,23977.5
fde,excepted_endpoints,580
fde,exceptions,17
fde,hold_slack_ns,0.005674
fde,latency_spread_cycles,0
fde,max_delays_ns,0.941
fde,period_ns,0.941
fde,power_mw,121.543
fde,setup_slack_ns,0.050924
fde,synth_cells,72655
fde,timed_endpoints,55256
fde,wire_length_um,310546
