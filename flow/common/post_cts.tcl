# port budgets count from the tree's mean arrival, so the mode constraints are sourced
# again once the tree is built; the stock repair after the tree is skipped for this one
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
