# the scan enable is the scan_en pad's core side, a net that synthesis leaves unnamed
set block [ord::get_db_block]
[[[$block findInst u_pad_scan_en] findITerm p2c] getNet] rename $::env(SCAN_ENABLE)
source $::env(FLOW_COMMON)/scan_swap.tcl
