# Hold is repaired once more on extracted wires after detailed routing, with
# the cut layers at the technology LEF's resistance: on the gated tree the
# global-route estimate left the rule checker's record registers 0.11 ns of
# hold slack that sign-off's extraction did not show.
source $::env(FLOW_COMMON)/via_resistance.tcl
#
# The limits that stay broken after routing are the pads' own pins under the
# board's load, which no repair mends, and with spare cells in the layout
# repair_design stopped in the later rounds with an internal error (an index
# out of bounds in its buffer sites), so this repair leaves them alone.
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -setup_margin 0 -skip_design \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
