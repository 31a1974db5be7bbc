name,figure,value
jongsong_dem,bench_map_latency_cycles,27
jongsong_dem,bench_points_per_kcycle,1000
jongsong_dem,bench_sweep_cycles,512
jongsong_dem,cell_area_um2,451277
jongsong_dem,core_area_um2,6.54905e+06
jongsong_dem,die_area_um2,6.66489e+06
jongsong_dem,excepted_endpoints,0
jongsong_dem,exceptions,5
jongsong_dem,hold_slack_ns,0.11265
jongsong_dem,logic_power_mw,44.4749
jongsong_dem,period_ns,10
jongsong_dem,power_mw,145.92
jongsong_dem,setup_slack_ns,0.076698
jongsong_dem,synth_cells,39638
jongsong_dem,timed_endpoints,36842
jongsong_dem,wire_length_um,2.21207e+06
jongsong_dem-1k,bench_map_latency_cycles,27
jongsong_dem-1k,bench_points_per_kcycle,1000
jongsong_dem-1k,bench_sweep_cycles,512
jongsong_dem-1k,cell_area_um2,481263
jongsong_dem-1k,core_area_um2,6.54905e+06
jongsong_dem-1k,die_area_um2,6.66489e+06
jongsong_dem-1k,excepted_endpoints,0
jongsong_dem-1k,exceptions,5
jongsong_dem-1k,hold_slack_ns,0.107576
jongsong_dem-1k,logic_power_mw,45.8375
jongsong_dem-1k,period_ns,10
jongsong_dem-1k,power_mw,220.934
jongsong_dem-1k,setup_slack_ns,0.05204
jongsong_dem-1k,synth_cells,40232
jongsong_dem-1k,timed_endpoints,38042
jongsong_dem-1k,wire_length_um,2.75546e+06
jongsong_dem-b,bench_map_latency_cycles,27
jongsong_dem-b,bench_points_per_kcycle,1000
jongsong_dem-b,bench_sweep_cycles,512
jongsong_dem-b,cell_area_um2,461149
jongsong_dem-b,core_area_um2,5.82028e+06
jongsong_dem-b,die_area_um2,5.93205e+06
jongsong_dem-b,excepted_endpoints,0
jongsong_dem-b,exceptions,5
jongsong_dem-b,hold_slack_ns,0.107039
jongsong_dem-b,logic_power_mw,44.976
jongsong_dem-b,period_ns,10
jongsong_dem-b,power_mw,146.421
jongsong_dem-b,setup_slack_ns,0.249726
jongsong_dem-b,synth_cells,39638
jongsong_dem-b,timed_endpoints,36842
jongsong_dem-b,wire_length_um,2.2929e+06
