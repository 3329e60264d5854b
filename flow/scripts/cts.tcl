# After the clock tree: read the constraints again, so that port delays count from the
# built tree's mean arrival, then repair timing and legalize
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
