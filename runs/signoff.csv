name,figure,value
aoi_tracker,bench_line_cycles,853
aoi_tracker,cell_area_um2,392941
aoi_tracker,core_area_um2,582412
aoi_tracker,die_area_um2,1.32489e+06
aoi_tracker,excepted_endpoints,0
aoi_tracker,exceptions,4
aoi_tracker,hold_slack_ns,0.06047
aoi_tracker,period_ns,8.695
aoi_tracker,power_mw,15.8656
aoi_tracker,setup_slack_ns,0.937249
aoi_tracker,synth_cells,16879
aoi_tracker,timed_endpoints,22712
aoi_tracker,wire_length_um,1.41962e+06
svendborg_aoi,bench_line_cycles,853
svendborg_aoi,cell_area_um2,417660
svendborg_aoi,core_area_um2,3.98338e+06
svendborg_aoi,core_power_mw,37.2941
svendborg_aoi,die_area_um2,7.37666e+06
svendborg_aoi,excepted_endpoints,13545
svendborg_aoi,exceptions,27
svendborg_aoi,hold_slack_ns,0.081155
svendborg_aoi,max_delays_ns,33
svendborg_aoi,multicycles,1
svendborg_aoi,period_ns,8.695
svendborg_aoi,power_mw,109.193
svendborg_aoi,setup_slack_ns,1.00446
svendborg_aoi,synth_cells,17791
svendborg_aoi,timed_endpoints,21607
svendborg_aoi,wire_length_um,1.71188e+06
