# Port budgets count from the mean clock arrival, which exists only once the tree is built,
# so the constraints are read again before timing repair. The parasitics come first, because the
# reference register of the budgets is chosen by its arrival when the constraints are read.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(TILE_SDC)
repair_timing_helper
detailed_placement
