name,figure,value
jongsong_dem,bench_map_latency_cycles,27
jongsong_dem,bench_points_per_kcycle,1000
jongsong_dem,bench_sweep_cycles,512
jongsong_dem,cell_area_um2,446004
jongsong_dem,core_area_um2,6.54905e+06
jongsong_dem,die_area_um2,6.66489e+06
jongsong_dem,excepted_endpoints,0
jongsong_dem,exceptions,5
jongsong_dem,hold_slack_ns,0.106067
jongsong_dem,logic_power_mw,44.191
jongsong_dem,period_ns,10
jongsong_dem,power_mw,145.635
jongsong_dem,setup_slack_ns,0.093294
jongsong_dem,synth_cells,40328
jongsong_dem,timed_endpoints,36842
jongsong_dem,wire_length_um,2.21759e+06
jongsong_dem-1k,bench_map_latency_cycles,27
jongsong_dem-1k,bench_points_per_kcycle,1000
jongsong_dem-1k,bench_sweep_cycles,512
jongsong_dem-1k,cell_area_um2,471875
jongsong_dem-1k,core_area_um2,6.54905e+06
jongsong_dem-1k,die_area_um2,6.66489e+06
jongsong_dem-1k,excepted_endpoints,0
jongsong_dem-1k,exceptions,5
jongsong_dem-1k,hold_slack_ns,0.11638
jongsong_dem-1k,logic_power_mw,45.5748
jongsong_dem-1k,period_ns,10
jongsong_dem-1k,power_mw,220.671
jongsong_dem-1k,setup_slack_ns,0.0194
jongsong_dem-1k,synth_cells,40543
jongsong_dem-1k,timed_endpoints,38042
jongsong_dem-1k,wire_length_um,2.82639e+06
jongsong_dem-b,bench_map_latency_cycles,27
jongsong_dem-b,bench_points_per_kcycle,1000
jongsong_dem-b,bench_sweep_cycles,512
jongsong_dem-b,cell_area_um2,451307
jongsong_dem-b,core_area_um2,5.82028e+06
jongsong_dem-b,die_area_um2,5.93205e+06
jongsong_dem-b,excepted_endpoints,0
jongsong_dem-b,exceptions,5
jongsong_dem-b,hold_slack_ns,0.112074
jongsong_dem-b,logic_power_mw,44.7989
jongsong_dem-b,period_ns,10
jongsong_dem-b,power_mw,146.242
jongsong_dem-b,setup_slack_ns,0.292816
jongsong_dem-b,synth_cells,40328
jongsong_dem-b,timed_endpoints,36842
jongsong_dem-b,wire_length_um,2.34846e+06
