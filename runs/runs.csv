run,date,level,stage,wns_ns,tns_ns,hold_wns_ns,gr_overflow,drc,cell_area_um2,commit
early_constraints,2026-12-21,aoi_tracker,synthesis,-0.855,-5.256,,,,937943,c35d76e
early_constraints,2026-12-21,svendborg_aoi,synthesis,-0.913,-29.130,,,,1852201,c35d76e
