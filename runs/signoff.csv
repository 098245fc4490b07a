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
fde,cell_area_um2,12008
fde,core_area_um2,23036.5
fde,die_area_um2,23928.9
fde,excepted_endpoints,588
fde,exceptions,17
fde,hold_slack_ns,0.01026
fde,latency_spread_cycles,0
fde,max_delays_ns,0.941
fde,period_ns,0.941
fde,power_mw,121.686
fde,setup_slack_ns,0.021096
fde,synth_cells,72460
fde,timed_endpoints,55336
fde,wire_length_um,313650
