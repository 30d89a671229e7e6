# After the placed netlist is buffered: setup repair ahead of legalisation

source $::env(FLOW_LIB)/setup.tcl

estimate_parasitics -placement
repair_timing_helper -setup
flow::join_regions
global_connect
