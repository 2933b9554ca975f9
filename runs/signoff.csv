name,figure,value
aoi_tracker,bench_line_cycles,853
aoi_tracker,cell_area_um2,403080
aoi_tracker,core_area_um2,582412
aoi_tracker,die_area_um2,1.32489e+06
aoi_tracker,excepted_endpoints,0
aoi_tracker,exceptions,4
aoi_tracker,hold_slack_ns,0.060592
aoi_tracker,period_ns,8.695
aoi_tracker,power_mw,15.7814
aoi_tracker,setup_slack_ns,0.930775
aoi_tracker,synth_cells,16879
aoi_tracker,timed_endpoints,22712
aoi_tracker,wire_length_um,1.40433e+06
svendborg_aoi,bench_line_cycles,853
svendborg_aoi,cell_area_um2,446210
svendborg_aoi,core_area_um2,3.98338e+06
svendborg_aoi,core_power_mw,36.5828
svendborg_aoi,die_area_um2,7.37666e+06
svendborg_aoi,excepted_endpoints,13545
svendborg_aoi,exceptions,27
svendborg_aoi,hold_slack_ns,0.057943
svendborg_aoi,max_delays_ns,33
svendborg_aoi,multicycles,1
svendborg_aoi,period_ns,8.695
svendborg_aoi,power_mw,108.476
svendborg_aoi,setup_slack_ns,0.646227
svendborg_aoi,synth_cells,17756
svendborg_aoi,timed_endpoints,21633
svendborg_aoi,wire_length_um,1.65904e+06
svendborg_aoi-eco,bench_line_cycles,853
svendborg_aoi-eco,cell_area_um2,446210
svendborg_aoi-eco,core_area_um2,3.98338e+06
svendborg_aoi-eco,core_power_mw,36.5828
svendborg_aoi-eco,die_area_um2,7.37666e+06
svendborg_aoi-eco,excepted_endpoints,13545
svendborg_aoi-eco,exceptions,27
svendborg_aoi-eco,hold_slack_ns,0.057943
svendborg_aoi-eco,max_delays_ns,33
svendborg_aoi-eco,multicycles,1
svendborg_aoi-eco,period_ns,8.695
svendborg_aoi-eco,power_mw,108.476
svendborg_aoi-eco,setup_slack_ns,0.646236
svendborg_aoi-eco,synth_cells,17760
svendborg_aoi-eco,timed_endpoints,21633
svendborg_aoi-eco,wire_length_um,1.65981e+06
