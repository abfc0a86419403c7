# Timing after the clock tree
# Port budgets count from the tree's mean arrival, so the constraints are read
# again now that the tree exists, and only then repaired.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
