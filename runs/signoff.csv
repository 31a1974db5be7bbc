name,figure,value
jongsong_dem,bench_map_latency_cycles,27
jongsong_dem,bench_points_per_kcycle,1000
jongsong_dem,bench_sweep_cycles,512
jongsong_dem,cell_area_um2,433975
jongsong_dem,core_area_um2,6.54905e+06
jongsong_dem,die_area_um2,6.66489e+06
jongsong_dem,excepted_endpoints,0
jongsong_dem,exceptions,5
jongsong_dem,hold_slack_ns,0.126762
jongsong_dem,period_ns,12.5
jongsong_dem,power_mw,133.685
jongsong_dem,setup_slack_ns,0.403729
jongsong_dem,synth_cells,33268
jongsong_dem,timed_endpoints,35720
jongsong_dem,wire_length_um,2.02895e+06
jongsong_dem-b,bench_map_latency_cycles,27
jongsong_dem-b,bench_points_per_kcycle,1000
jongsong_dem-b,bench_sweep_cycles,512
jongsong_dem-b,cell_area_um2,441443
jongsong_dem-b,core_area_um2,5.82028e+06
jongsong_dem-b,die_area_um2,5.93205e+06
jongsong_dem-b,excepted_endpoints,0
jongsong_dem-b,exceptions,5
jongsong_dem-b,hold_slack_ns,0.120306
jongsong_dem-b,period_ns,12.5
jongsong_dem-b,power_mw,133.695
jongsong_dem-b,setup_slack_ns,0.305828
jongsong_dem-b,synth_cells,33268
jongsong_dem-b,timed_endpoints,35720
jongsong_dem-b,wire_length_um,2.01664e+06
jongsong_dem-b-eco,bench_map_latency_cycles,27
jongsong_dem-b-eco,bench_points_per_kcycle,1000
jongsong_dem-b-eco,bench_sweep_cycles,512
jongsong_dem-b-eco,cell_area_um2,441443
jongsong_dem-b-eco,core_area_um2,5.82028e+06
jongsong_dem-b-eco,die_area_um2,5.93205e+06
jongsong_dem-b-eco,excepted_endpoints,0
jongsong_dem-b-eco,exceptions,5
jongsong_dem-b-eco,hold_slack_ns,0.120306
jongsong_dem-b-eco,period_ns,12.5
jongsong_dem-b-eco,power_mw,133.699
jongsong_dem-b-eco,setup_slack_ns,0.305828
jongsong_dem-b-eco,synth_cells,31925
jongsong_dem-b-eco,timed_endpoints,35720
jongsong_dem-b-eco,wire_length_um,2.01791e+06
jongsong_dem-eco,bench_map_latency_cycles,27
jongsong_dem-eco,bench_points_per_kcycle,1000
jongsong_dem-eco,bench_sweep_cycles,512
jongsong_dem-eco,cell_area_um2,433975
jongsong_dem-eco,core_area_um2,6.54905e+06
jongsong_dem-eco,die_area_um2,6.66489e+06
jongsong_dem-eco,excepted_endpoints,0
jongsong_dem-eco,exceptions,5
jongsong_dem-eco,hold_slack_ns,0.126762
jongsong_dem-eco,period_ns,12.5
jongsong_dem-eco,power_mw,133.686
jongsong_dem-eco,setup_slack_ns,0.403729
jongsong_dem-eco,synth_cells,31925
jongsong_dem-eco,timed_endpoints,35720
jongsong_dem-eco,wire_length_um,2.03027e+06
