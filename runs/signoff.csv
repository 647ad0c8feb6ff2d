name,figure,value
plane,bench_cycles_per_cell,8.882
plane,bench_latency_cycles,41
plane,bench_peak_end_ns,3169.76
plane,bench_peak_start_ns,1099.56
plane,bench_plane0_share_pct,25.13
plane,bench_plane1_share_pct,25.03
plane,bench_plane2_share_pct,24.95
plane,bench_plane3_share_pct,24.89
plane,cell_area_um2,2886.67
plane,core_area_um2,9620.61
plane,die_area_um2,10070.3
plane,excepted_endpoints,0
plane,exceptions,5
plane,hold_slack_ns,0.008902
plane,period_ns,0.941
plane,power_mw,34.1893
plane,setup_slack_ns,0.074633
plane,synth_cells,13685
plane,timed_endpoints,28955
plane,wire_length_um,227505
slice,bench_cycles_per_cell,8.882
slice,bench_latency_cycles,41
slice,bench_peak_end_ns,3169.76
slice,bench_peak_start_ns,1099.56
slice,bench_plane0_share_pct,25.13
slice,bench_plane1_share_pct,25.03
slice,bench_plane2_share_pct,24.95
slice,bench_plane3_share_pct,24.89
slice,cell_area_um2,18005.7
slice,core_area_um2,127695
slice,die_area_um2,129321
slice,excepted_endpoints,3774
slice,exceptions,17
slice,hold_slack_ns,0.01067
slice,max_delays_ns,0.941
slice,period_ns,0.941
slice,power_mw,267.738
slice,setup_slack_ns,0.027949
slice,synth_cells,66348
slice,timed_endpoints,161639
slice,wire_length_um,1.64604e+06
