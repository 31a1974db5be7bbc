name,figure,value
jongsong_dem,bench_map_latency_cycles,27
jongsong_dem,bench_points_per_kcycle,1000
jongsong_dem,bench_sweep_cycles,512
jongsong_dem,cell_area_um2,428766
jongsong_dem,core_area_um2,6.54905e+06
jongsong_dem,die_area_um2,6.66489e+06
jongsong_dem,excepted_endpoints,0
jongsong_dem,exceptions,6
jongsong_dem,hold_slack_ns,0.114539
jongsong_dem,period_ns,12.5
jongsong_dem,power_mw,133.341
jongsong_dem,setup_slack_ns,0.517309
jongsong_dem,synth_cells,33268
jongsong_dem,timed_endpoints,30825
jongsong_dem,wire_length_um,2.01342e+06
