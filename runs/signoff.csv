name,figure,value
dce_channel,bench_channel_lines_per_kcycle,999
dce_channel,bench_cycles,73430
dce_channel,bench_host_lines_per_kcycle,1000
dce_channel,bench_workload_end_ns,8812
dce_channel,bench_workload_start_ns,5176
dce_channel,cell_area_um2,5233.77
dce_channel,core_area_um2,8662.56
dce_channel,die_area_um2,9093.55
dce_channel,excepted_endpoints,80
dce_channel,exceptions,8
dce_channel,hold_slack_ns,0.005528
dce_channel,max_delays_ns,1.8
dce_channel,period_ns,0.909
dce_channel,power_mw,5.88677
dce_channel,setup_slack_ns,0.018502
dce_channel,synth_cells,28557
dce_channel,timed_endpoints,32542
dce_channel,wire_length_um,245374
