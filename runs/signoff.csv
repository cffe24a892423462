name,figure,value
scmp_channel,bench_stream_pixels_per_kcycle,1998
scmp_channel,bench_workload_load_from_ns,78066
scmp_channel,bench_workload_load_to_ns,227666
scmp_channel,cell_area_um2,5126.09
scmp_channel,core_area_um2,7965.27
scmp_channel,die_area_um2,8357.18
scmp_channel,excepted_endpoints,2100
scmp_channel,exceptions,18
scmp_channel,hold_slack_ns,0.005637
scmp_channel,max_delays_ns,4.955
scmp_channel,multicycles,-1
scmp_channel,period_ns,0.888
scmp_channel,power_mw,8.01003
scmp_channel,setup_slack_ns,0.008966
scmp_channel,synth_cells,28984
scmp_channel,timed_endpoints,27124
scmp_channel,wire_length_um,174585
scmp_top,bench_stream_pixels_per_kcycle,1998
scmp_top,bench_workload_load_from_ns,78066
scmp_top,bench_workload_load_to_ns,227666
scmp_top,cell_area_um2,7810.8
scmp_top,core_area_um2,95836.2
scmp_top,die_area_um2,97260.3
scmp_top,excepted_endpoints,5848
scmp_top,exceptions,18
scmp_top,hold_slack_ns,0.004922
scmp_top,max_delays_ns,4.255
scmp_top,multicycles,-1
scmp_top,period_ns,0.888
scmp_top,power_mw,165.683
scmp_top,setup_slack_ns,0.002255
scmp_top,synth_cells,35933
scmp_top,timed_endpoints,43042
scmp_top,wire_length_um,959635
