name,figure,value
plane,bench_cycles_per_cell,8.882
plane,bench_latency_cycles,41
plane,bench_peak_end_ns,3169.76
plane,bench_peak_start_ns,1099.56
plane,bench_plane0_share_pct,25.13
plane,bench_plane1_share_pct,25.03
plane,bench_plane2_share_pct,24.95
plane,bench_plane3_share_pct,24.89
plane,cell_area_um2,2871.98
plane,core_area_um2,9620.61
plane,die_area_um2,10070.3
plane,excepted_endpoints,0
plane,exceptions,5
plane,hold_slack_ns,0.010307
plane,period_ns,0.941
plane,power_mw,34.1982
plane,setup_slack_ns,0.072864
plane,synth_cells,13685
plane,timed_endpoints,28955
plane,wire_length_um,227272
slice,bench_cycles_per_cell,8.882
slice,bench_latency_cycles,41
slice,bench_peak_end_ns,3169.76
slice,bench_peak_start_ns,1099.56
slice,bench_plane0_share_pct,25.13
slice,bench_plane1_share_pct,25.03
slice,bench_plane2_share_pct,24.95
slice,bench_plane3_share_pct,24.89
slice,cell_area_um2,18121.7
slice,core_area_um2,127695
slice,die_area_um2,129321
slice,excepted_endpoints,3778
slice,exceptions,17
slice,hold_slack_ns,0.007145
slice,max_delays_ns,0.941
slice,period_ns,0.941
slice,power_mw,267.925
slice,setup_slack_ns,0.047627
slice,synth_cells,66348
slice,timed_endpoints,162101
slice,wire_length_um,1.64633e+06
