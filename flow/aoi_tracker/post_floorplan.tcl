# After the floorplan: the scan swap, then the macros' tie cells shared.
source $::env(FLOW_COMMON)/scan_swap.tcl
source $::env(FLOW_COMMON)/ties.tcl
