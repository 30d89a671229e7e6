# After global placement: stitch the scan chains by location

source $::env(FLOW_LIB)/setup.tcl

flow::scan_stitch $flow::scan_chains $::env(RESULTS_DIR)/scan_chains.tsv $flow::sync_first_stage

flow::pull_into_regions
flow::join_regions

# Cells added since the floorplan (port buffers, repair, scan) join the supplies
global_connect
