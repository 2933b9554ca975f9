# spares first, so that the chains pass them by
source $::env(FLOW_COMMON)/spares.tcl
spares::insert
source $::env(FLOW_COMMON)/scan_stitch.tcl
