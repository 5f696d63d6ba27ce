# PORT BUDGETS AFTER THE TREE
# The budgets count from the mean clock arrival at the lane's registers,
# which is known only now, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
