# TIMING REPAIR ON THE BUILT TREE
# The port budgets count from the tree's mean arrival, so the flow SDC is read
# again once the tree exists and timing is repaired against it.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
