run,date,level,stage,wns_ns,tns_ns,hold_wns_ns,gr_overflow,drc,cell_area_um2,commit
