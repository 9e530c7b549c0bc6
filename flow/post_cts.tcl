# Timing repair after the clock tree

# Port budgets count from the built tree, so the constraints are read again with the
# clock propagated before any repair.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
