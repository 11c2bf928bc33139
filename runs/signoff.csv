name,figure,value
dce_channel,bench_channel_lines_per_kcycle,999
dce_channel,bench_cycles,17996
dce_channel,bench_host_lines_per_kcycle,998
dce_channel,bench_workload_end_ns,8812
dce_channel,bench_workload_start_ns,5176
dce_channel,cell_area_um2,5028.53
dce_channel,core_area_um2,8662.56
dce_channel,die_area_um2,9093.55
dce_channel,excepted_endpoints,80
dce_channel,exceptions,8
dce_channel,hold_slack_ns,0.004813
dce_channel,max_delays_ns,1.8
dce_channel,period_ns,0.909
dce_channel,power_mw,4.65033
dce_channel,setup_slack_ns,0.013859
dce_channel,synth_cells,27396
dce_channel,timed_endpoints,31602
dce_channel,wire_length_um,235218
