# Hold is repaired once more on extracted wires after detailed routing, with
# the cut layers at the technology LEF's resistance: on the gated tree the
# global-route estimate left the rule checker's record registers 0.11 ns of
# hold slack that sign-off's extraction did not show.
source $::env(FLOW_COMMON)/via_resistance.tcl
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -setup_margin 0 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
