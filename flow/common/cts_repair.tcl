# The constraints are read again once the tree stands, so that port budgets
# that follow the tree's mean arrival see it, and timing is repaired on them.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
