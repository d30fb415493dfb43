# PORT BUDGETS AFTER THE TREE
# Port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again here
# before timing repair.
set ::clock_tree_built 1
source $::env(MASAN_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
