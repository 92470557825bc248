# Port budgets on the built tree
# The budgets count from the mean clock arrival at the registers, which exists only once the tree
# is built, so the SDC is read again before timing repair.
set ::clock_tree_built 1
source $::env(CSE_TILE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
