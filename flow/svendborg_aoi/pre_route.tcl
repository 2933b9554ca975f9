source $::env(FLOW_COMMON)/via_resistance.tcl

# Repairs after global routing estimate wires with the extraction rules, not
# the platform's wire RC: on the gated layout a record register's output read
# 138 fF by the wire RC, 202 fF by the rules and 320 fF in sign-off's
# slow-corner extraction, against a 300 fF limit. The router's own step for
# that is named by ROUTE_ESTIMATE_TCL.
source $::env(ROUTE_ESTIMATE_TCL)
source $::env(FASTROUTE_TCL)
source $::env(DESIGN_DIR)/antennas.tcl
