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
