name,figure,value
aoi_tracker,bench_line_cycles,856
aoi_tracker,cell_area_um2,406903
aoi_tracker,core_area_um2,605251
aoi_tracker,die_area_um2,1.34834e+06
aoi_tracker,excepted_endpoints,0
aoi_tracker,exceptions,4
aoi_tracker,hold_slack_ns,0.075258
aoi_tracker,period_ns,8.695
aoi_tracker,power_mw,38.6818
aoi_tracker,setup_slack_ns,0.461937
aoi_tracker,synth_cells,18682
aoi_tracker,timed_endpoints,22340
aoi_tracker,wire_length_um,1.46556e+06
