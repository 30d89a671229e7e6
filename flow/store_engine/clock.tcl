# After the clock tree: constraints again on the built tree, then repair.
# The flow no longer holds SDC_FILE here, so the path comes as CONSTRAINTS_SDC.

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
