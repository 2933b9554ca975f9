run,date,level,stage,wns_ns,tns_ns,hold_wns_ns,gr_overflow,drc,cell_area_um2,commit
early_constraints,2026-12-21,aoi_tracker,synthesis,-0.855,-5.256,,,,937943,c35d76e
early_constraints,2026-12-21,svendborg_aoi,synthesis,-0.913,-29.130,,,,1852201,c35d76e
top_placement_first,2026-12-21,svendborg_aoi,placement,-3.91,-83.76,,,,392974,ce6a04d
top_placement_chain_end,2026-12-21,svendborg_aoi,placement,0.00,0.00,,,,393932,2de4d7a
top_placement_partition_views,2026-12-21,svendborg_aoi,placement,-5.41,-1370.96,,,,,c20230f
top_placement_record_path_free,2026-12-21,svendborg_aoi,placement,0.00,0.00,,,,393932,c20230f
top_route_reserve,2026-12-21,svendborg_aoi,global route,,,,94,,,c20230f
top_final_dev,2026-12-21,svendborg_aoi,final,0.00,0.00,0.064,0,0,410798,a32fa6e
stitched_checks,2026-12-21,aoi_tracker,final,0.866,0.000,0.055,,,433410,0386bf4
stitched_checks,2026-12-21,svendborg_aoi,placement,,,,,,,e960cc2
ci_clean_clone,2026-12-21,svendborg_aoi,placement,,,,,,,6cee822
aoi_tracker_outline_window_270,2026-12-21,aoi_tracker,global placement (stopped),,,,,,396858,a7bce79
aoi_tracker_outline_chain_end_latch,2026-12-21,aoi_tracker,placement,-1.920,-7.690,,,,417541,a7bce79
aoi_tracker_outline_chain_end_flop,2026-12-21,aoi_tracker,final,1.296,0.000,0.066,0,0,433413,a7bce79
aoi_tracker_clock_tree_unbounded,2026-12-21,aoi_tracker,final,1.205,0.000,0.059,0,0,409330,a7bce79
aoi_tracker_clock_tree_skew_0.15,2026-12-21,aoi_tracker,final,0.637,0.000,0.071,0,0,426143,5e26ff3
aoi_tracker_density_0.6,2026-12-21,aoi_tracker,final,0.861,0.000,0.062,0,0,424889,5e26ff3
aoi_tracker_density_0.7,2026-12-21,aoi_tracker,final,0.626,0.000,0.080,0,0,417076,ade7bf8
top_first_timing,2026-12-21,svendborg_aoi,final,0.627,0.000,0.069,,,,67eac10
ci_clean_clone_3,2026-12-21,svendborg_aoi,placement,,,,,,,67eac10
partition_groups,2026-12-21,aoi_tracker,final,0.771,0.000,0.053,,,422920,3723e38
top_logic_layout,2026-12-21,svendborg_aoi,final,,,,,,411570,e685046
ci_clean_clone_4,2026-12-21,svendborg_aoi,placement,,,,,,,8dbb4bb
aoi_tracker_final_signoff,2026-12-21,aoi_tracker,final,0.771,0.000,0.053,0,0,422924,3069097
own_scan_shift,2026-12-21,aoi_tracker,final,,,,,,,7fc2e0c
own_scan_shift,2026-12-21,svendborg_aoi,final,,,,,,,7fc2e0c
own_flat_timing,2026-12-21,svendborg_aoi,final,-0.941,-1.769,-0.159,,,,7fc2e0c
own_ir_shift,2026-12-21,aoi_tracker,final,,,,,,,7fc2e0c
own_ir_shift,2026-12-21,svendborg_aoi,final,,,,,,,7fc2e0c
aoi_tracker_final_window_three,2026-12-21,aoi_tracker,final,0.462,0.000,0.075,0,0,406903,3069097
aoi_tracker_fill,2026-12-21,aoi_tracker,final,,,,,,406903,3069097
tracker_window,2026-12-21,aoi_tracker,synthesis,,,,,,,d7874d7
top_full_work_tree,2026-12-21,svendborg_aoi,final,0.00,0.00,0.065,232,0,408695,56fe8c2
top_fill_own,2026-12-21,svendborg_aoi,gds,,,,,0,,cb6c14a
top_full_frozen_rtl,2026-12-21,svendborg_aoi,final,0.00,0.00,0.069,129,0,413297,a4ffe4f
aoi_tracker_signoff,2026-12-21,aoi_tracker,sign-off,0.462,0.000,0.075,0,0,406903,3a302b1
final_checks,2026-12-21,svendborg_aoi,final,0.462,0.000,0.053,,,,2f62288
svendborg_aoi_signoff,2026-12-21,svendborg_aoi,sign-off,0.521,0.000,0.053,0,14748,413297,5e713f9
top_pad_vias_drc,2026-12-21,svendborg_aoi,sign-off drc,,,,,2048,,2c8c057
partition_read_ahead,2026-12-21,aoi_tracker,sign-off,0.707,0.000,0.061,0,0,418860,2b42fc1
top_read_ahead_slack,2026-12-21,svendborg_aoi,sign-off slack,0.347,0.000,0.061,,,,2b42fc1
release_1_0,2026-12-21,aoi_tracker,sign-off,0.707,0.000,0.061,0,0,418860,339f963
release_1_0,2026-12-21,svendborg_aoi,sign-off,0.347,0.000,0.061,0,0,408496,339f963
partition_gated_first,2026-12-21,aoi_tracker,sign-off slack power,0.660,0.000,0.072,,,,84bb318
partition_gated_selects,2026-12-21,aoi_tracker,sign-off slack power,-0.117,-0.117,0.070,,,,84bb318
partition_gated_margin,2026-12-21,aoi_tracker,sign-off slack power,0.155,0.000,0.040,,,,6b0dcf9
partition_gated_stitch,2026-12-21,aoi_tracker,sign-off,0.937,0.000,0.060,0,0,392941,6b0dcf9
top_gated_first,2026-12-21,svendborg_aoi,sign-off slack power electrical,0.815,0.000,0.061,,,,6b0dcf9
top_gated_cap10,2026-12-21,svendborg_aoi,sign-off slack power electrical,1.180,0.000,0.061,,,,beb02d5
top_gated_cap25,2026-12-21,svendborg_aoi,sign-off slack electrical,0.611,0.000,0.061,,,,
top_gated_rules,2026-12-21,svendborg_aoi,sign-off partial,1.004,0.000,0.081,0,,417660,48706f0
release_1_1,2026-12-22,aoi_tracker,sign-off,0.866,0.000,0.066,0,0,393195,b9aedad
release_1_1,2026-12-22,svendborg_aoi,sign-off,0.885,0.000,0.079,0,0,425763,b9aedad
top_cts_max_skew,2026-12-22,svendborg_aoi,clock tree (stopped),,,,,,,
top_tree_free_distance,2026-12-22,svendborg_aoi,sign-off slack electrical power,0.440,0.000,-0.010,,0,,
top_routed_hold_repair,2026-12-22,svendborg_aoi,sign-off slack electrical power,0.847,0.000,0.087,,0,,36929c9
release_1_1_1,2026-12-22,aoi_tracker,sign-off,0.866,0.000,0.066,0,0,393195,feb48e2
release_1_1_1,2026-12-22,svendborg_aoi,sign-off,0.847,0.000,0.087,0,0,423947,feb48e2
mutant_proofs_release,2026-12-22,svendborg_aoi,sign-off release,0.847,0.000,0.087,0,0,423947,8bcb037
mutant_proofs_release,2026-12-22,aoi_tracker,sign-off release,0.866,0.000,0.066,0,0,393195,8bcb037
spare_cells,2026-12-22,aoi_tracker,sign-off record,0.931,0.000,0.061,,0,403080,08a060f
spare_cells,2026-12-22,svendborg_aoi,sign-off record,0.646,0.000,0.058,,0,446210,08a060f
release_1_2,2026-12-22,aoi_tracker,sign-off release,0.931,0.000,0.061,0,0,403080,3995fab
release_1_2,2026-12-22,svendborg_aoi,sign-off release,0.646,0.000,0.058,0,0,446210,3995fab
release_1_2_1,2026-12-22,aoi_tracker,sign-off release,0.931,0.000,0.061,0,0,403080,a059f7a
release_1_2_1,2026-12-22,svendborg_aoi-eco,sign-off release,0.646,0.000,0.058,0,0,446210,a059f7a
area_recovery,2026-12-23,aoi_tracker,router final (release 1.3 sources),1.110,0.000,,,,401215,a17a341
area_recovery,2026-12-23,svendborg_aoi,router final (release 1.3 sources),0.340,0.000,,,,430263,a17a341
release_1_3,2026-12-23,aoi_tracker,sign-off release,0.644,0.000,0.063,0,0,401215,b887df9
release_1_3,2026-12-23,svendborg_aoi,sign-off release,0.354,0.000,0.061,0,0,430263,b887df9
release_1_3_1,2026-12-23,aoi_tracker,sign-off release,0.644,0.000,0.063,0,0,401215,b887df9
release_1_3_1,2026-12-23,svendborg_aoi-eco,sign-off release,0.354,0.000,0.061,0,0,430263,b887df9
release_1_3_2,2026-12-23,aoi_tracker,sign-off release,0.644,0.000,0.063,0,0,401215,bf961c1
release_1_3_2,2026-12-23,svendborg_aoi,sign-off release,0.577,0.000,0.066,0,0,430160,bf961c1
release_1_3_3,2026-12-23,aoi_tracker,sign-off release,0.644,0.000,0.063,0,0,401215,2358f8e
release_1_3_3,2026-12-23,svendborg_aoi-eco,sign-off release,0.577,0.000,0.066,0,0,430160,2358f8e
release_1_4,2026-12-24,aoi_tracker,sign-off release,0.644,0.000,0.063,0,0,401215,e50cc83
release_1_4,2026-12-24,svendborg_aoi,sign-off release,0.357,0.000,0.060,0,0,427621,e50cc83
top_metal_working,2026-12-24,svendborg_aoi,sign-off,0.460,0.000,0.062,0,0,427696,7bc0e99
release_1_4_1,2026-12-24,aoi_tracker,sign-off release,0.644,0.000,0.063,0,0,401215,5fb411a
release_1_4_1,2026-12-24,svendborg_aoi,sign-off release,0.460,0.000,0.062,0,0,427696,5fb411a
