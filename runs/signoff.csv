name,figure,value
jongsong_dem,bench_map_latency_cycles,27
jongsong_dem,bench_points_per_kcycle,1000
jongsong_dem,bench_sweep_cycles,512
jongsong_dem,cell_area_um2,456354
jongsong_dem,core_area_um2,6.54905e+06
jongsong_dem,die_area_um2,6.66489e+06
jongsong_dem,excepted_endpoints,0
jongsong_dem,exceptions,5
jongsong_dem,hold_slack_ns,0.114057
jongsong_dem,period_ns,10
jongsong_dem,power_mw,150.253
jongsong_dem,setup_slack_ns,0.399091
jongsong_dem,synth_cells,40031
jongsong_dem,timed_endpoints,36803
jongsong_dem,wire_length_um,2.18357e+06
jongsong_dem-b,bench_map_latency_cycles,27
jongsong_dem-b,bench_points_per_kcycle,1000
jongsong_dem-b,bench_sweep_cycles,512
jongsong_dem-b,cell_area_um2,465076
jongsong_dem-b,core_area_um2,5.82028e+06
jongsong_dem-b,die_area_um2,5.93205e+06
jongsong_dem-b,excepted_endpoints,0
jongsong_dem-b,exceptions,5
jongsong_dem-b,hold_slack_ns,0.109931
jongsong_dem-b,period_ns,10
jongsong_dem-b,power_mw,150.322
jongsong_dem-b,setup_slack_ns,0.247197
jongsong_dem-b,synth_cells,40031
jongsong_dem-b,timed_endpoints,36803
jongsong_dem-b,wire_length_um,2.29634e+06
