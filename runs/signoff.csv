name,figure,value
psr_tile,bench_merge_latency_cycles,13
psr_tile,bench_merge_rate_pct,100
psr_tile,bench_workload_end_ns,3058
psr_tile,bench_workload_start_ns,229
psr_tile,cell_area_um2,2071.42
psr_tile,core_area_um2,3449.51
psr_tile,die_area_um2,3596.24
psr_tile,excepted_endpoints,0
psr_tile,exceptions,2
psr_tile,hold_slack_ns,0.005425
psr_tile,period_ns,1
psr_tile,power_mw,6.91769
psr_tile,setup_slack_ns,0.024807
psr_tile,synth_cells,10956
psr_tile,timed_endpoints,11348
psr_tile,wire_length_um,56954.8
psr_tile_1150,bench_merge_latency_cycles,13
psr_tile_1150,bench_merge_rate_pct,100
psr_tile_1150,bench_workload_end_ns,2660
psr_tile_1150,bench_workload_start_ns,199
psr_tile_1150,cell_area_um2,2095.38
psr_tile_1150,core_area_um2,3449.51
psr_tile_1150,die_area_um2,3596.24
psr_tile_1150,excepted_endpoints,0
psr_tile_1150,exceptions,2
psr_tile_1150,hold_slack_ns,0.008467
psr_tile_1150,period_ns,0.869
psr_tile_1150,power_mw,8.18923
psr_tile_1150,setup_slack_ns,0.018042
psr_tile_1150,synth_cells,10956
psr_tile_1150,timed_endpoints,11348
psr_tile_1150,wire_length_um,57570.7
psr_tile_wide,bench_merge_latency_cycles,13
psr_tile_wide,bench_merge_rate_pct,100
psr_tile_wide,bench_workload_end_ns,3058
psr_tile_wide,bench_workload_start_ns,229
psr_tile_wide,cell_area_um2,2074.56
psr_tile_wide,core_area_um2,3428.52
psr_tile_wide,die_area_um2,3560.79
psr_tile_wide,excepted_endpoints,0
psr_tile_wide,exceptions,2
psr_tile_wide,hold_slack_ns,0.005638
psr_tile_wide,period_ns,1
psr_tile_wide,power_mw,6.88531
psr_tile_wide,setup_slack_ns,0.027706
psr_tile_wide,synth_cells,10956
psr_tile_wide,timed_endpoints,11348
psr_tile_wide,wire_length_um,54857
psr_top,bench_merge_latency_cycles,13
psr_top,bench_merge_rate_pct,100
psr_top,bench_workload_end_ns,3058
psr_top,bench_workload_start_ns,229
psr_top,cell_area_um2,2584.51
psr_top,core_area_um2,19794.7
psr_top,die_area_um2,93198.4
psr_top,excepted_endpoints,526
psr_top,exceptions,16
psr_top,hold_slack_ns,0.002877
psr_top,max_delays_ns,1
psr_top,period_ns,1
psr_top,power_mw,297.925
psr_top,setup_slack_ns,0.042682
psr_top,synth_cells,9518
psr_top,timed_endpoints,28137
psr_top,top_cells_power_mw,18.6827
psr_top,wire_length_um,735057
psr_top_1150,bench_merge_latency_cycles,13
psr_top_1150,bench_merge_rate_pct,100
psr_top_1150,bench_workload_end_ns,2660
psr_top_1150,bench_workload_start_ns,199
psr_top_1150,cell_area_um2,2717.03
psr_top_1150,core_area_um2,19794.7
psr_top_1150,die_area_um2,93198.4
psr_top_1150,excepted_endpoints,542
psr_top_1150,exceptions,17
psr_top_1150,hold_slack_ns,0.003165
psr_top_1150,max_delays_ns,0.869
psr_top_1150,period_ns,0.869
psr_top_1150,power_mw,347.738
psr_top_1150,setup_slack_ns,0.026911
psr_top_1150,synth_cells,9521
psr_top_1150,timed_endpoints,28119
psr_top_1150,wire_length_um,733461
psr_top_west_order,bench_merge_latency_cycles,13
psr_top_west_order,bench_merge_rate_pct,100
psr_top_west_order,bench_workload_end_ns,3058
psr_top_west_order,bench_workload_start_ns,229
psr_top_west_order,cell_area_um2,2598.48
psr_top_west_order,core_area_um2,19794.7
psr_top_west_order,die_area_um2,93198.4
psr_top_west_order,excepted_endpoints,518
psr_top_west_order,exceptions,16
psr_top_west_order,hold_slack_ns,0.004485
psr_top_west_order,max_delays_ns,1
psr_top_west_order,period_ns,1
psr_top_west_order,power_mw,297.183
psr_top_west_order,setup_slack_ns,0.03807
psr_top_west_order,synth_cells,9387
psr_top_west_order,timed_endpoints,27949
psr_top_west_order,wire_length_um,738044
psr_top_wide,bench_merge_latency_cycles,13
psr_top_wide,bench_merge_rate_pct,100
psr_top_wide,bench_workload_end_ns,3058
psr_top_wide,bench_workload_start_ns,229
psr_top_wide,cell_area_um2,2790.06
psr_top_wide,core_area_um2,24475.3
psr_top_wide,die_area_um2,94387.2
psr_top_wide,excepted_endpoints,526
psr_top_wide,exceptions,16
psr_top_wide,hold_slack_ns,0.010935
psr_top_wide,max_delays_ns,1
psr_top_wide,period_ns,1
psr_top_wide,power_mw,299.141
psr_top_wide,setup_slack_ns,0.076637
psr_top_wide,synth_cells,9501
psr_top_wide,timed_endpoints,28137
psr_top_wide,top_cells_power_mw,20.4161
psr_top_wide,wire_length_um,804759
