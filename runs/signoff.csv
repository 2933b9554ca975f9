name,figure,value
aoi_tracker,bench_line_cycles,853
aoi_tracker,cell_area_um2,393195
aoi_tracker,core_area_um2,582412
aoi_tracker,die_area_um2,1.32489e+06
aoi_tracker,excepted_endpoints,0
aoi_tracker,exceptions,4
aoi_tracker,hold_slack_ns,0.066188
aoi_tracker,period_ns,8.695
aoi_tracker,power_mw,16.0183
aoi_tracker,setup_slack_ns,0.865996
aoi_tracker,synth_cells,16879
aoi_tracker,timed_endpoints,22712
aoi_tracker,wire_length_um,1.42698e+06
svendborg_aoi,bench_line_cycles,853
svendborg_aoi,cell_area_um2,423947
svendborg_aoi,core_area_um2,3.98338e+06
svendborg_aoi,core_power_mw,37.3912
svendborg_aoi,die_area_um2,7.37666e+06
svendborg_aoi,excepted_endpoints,13545
svendborg_aoi,exceptions,27
svendborg_aoi,hold_slack_ns,0.086919
svendborg_aoi,max_delays_ns,33
svendborg_aoi,multicycles,1
svendborg_aoi,period_ns,8.695
svendborg_aoi,power_mw,109.28
svendborg_aoi,setup_slack_ns,0.847312
svendborg_aoi,synth_cells,17789
svendborg_aoi,timed_endpoints,21643
svendborg_aoi,wire_length_um,1.71543e+06
