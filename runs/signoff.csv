name,figure,value
aoi_tracker,bench_line_cycles,853
aoi_tracker,cell_area_um2,401215
aoi_tracker,core_area_um2,582412
aoi_tracker,die_area_um2,1.32489e+06
aoi_tracker,excepted_endpoints,0
aoi_tracker,exceptions,4
aoi_tracker,hold_slack_ns,0.062629
aoi_tracker,period_ns,8.695
aoi_tracker,power_mw,15.7398
aoi_tracker,setup_slack_ns,0.643627
aoi_tracker,synth_cells,16213
aoi_tracker,timed_endpoints,22622
aoi_tracker,wire_length_um,1.38286e+06
svendborg_aoi,bench_line_cycles,853
svendborg_aoi,cell_area_um2,427696
svendborg_aoi,core_area_um2,3.98338e+06
svendborg_aoi,core_power_mw,36.3483
svendborg_aoi,die_area_um2,7.37666e+06
svendborg_aoi,excepted_endpoints,12567
svendborg_aoi,exceptions,27
svendborg_aoi,hold_slack_ns,0.062344
svendborg_aoi,max_delays_ns,33
svendborg_aoi,multicycles,1
svendborg_aoi,period_ns,8.695
svendborg_aoi,power_mw,108.24
svendborg_aoi,setup_slack_ns,0.460362
svendborg_aoi,synth_cells,17072
svendborg_aoi,timed_endpoints,20141
svendborg_aoi,wire_length_um,1.63501e+06
