name,figure,value
plane,bench_cycles_per_cell,8.882
plane,bench_latency_cycles,41
plane,bench_peak_end_ns,3169.76
plane,bench_peak_start_ns,1099.56
plane,bench_plane0_share_pct,25.13
plane,bench_plane1_share_pct,25.03
plane,bench_plane2_share_pct,24.95
plane,bench_plane3_share_pct,24.89
plane,cell_area_um2,3248.6
plane,core_area_um2,10201.5
plane,die_area_um2,10660.5
plane,excepted_endpoints,0
plane,exceptions,5
plane,hold_slack_ns,0.010147
plane,period_ns,0.941
plane,power_mw,37.8099
plane,setup_slack_ns,0.049059
plane,synth_cells,18507
plane,timed_endpoints,27944
plane,wire_length_um,230027
slice,bench_cycles_per_cell,8.882
slice,bench_latency_cycles,41
slice,bench_peak_end_ns,3169.76
slice,bench_peak_start_ns,1099.56
slice,bench_plane0_share_pct,25.13
slice,bench_plane1_share_pct,25.03
slice,bench_plane2_share_pct,24.95
slice,bench_plane3_share_pct,24.89
slice,cell_area_um2,18142.7
slice,core_area_um2,127695
slice,die_area_um2,129321
slice,excepted_endpoints,3624
slice,exceptions,17
slice,hold_slack_ns,0.009169
slice,max_delays_ns,0.941
slice,period_ns,0.941
slice,power_mw,294.511
slice,setup_slack_ns,0.019263
slice,synth_cells,75309
slice,timed_endpoints,156713
slice,wire_length_um,1.66314e+06
