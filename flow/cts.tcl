source flow/clock_plan.tcl

# constraints after the tree
# port budgets count from the mean clock arrival at the registers, which exists only once the tree is built, so the
# constraints are read again before timing repair
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
source flow/vt_bound.tcl
