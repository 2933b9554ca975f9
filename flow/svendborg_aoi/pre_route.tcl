source $::env(FASTROUTE_TCL)
source $::env(DESIGN_DIR)/antennas.tcl
