# After the placed netlist is buffered: the shared step, then every cell that
# repair dropped over a lane to the lane's nearest edge. Legalisation would
# otherwise carry it to the nearest free row within its reach, which put one
# port driver of lane 5 at the die's south edge, 515 um from its pin
# (-474 ps at the tree stage, runs/r13).

source $::env(FLOW_LIB)/resize.tcl
source $::env(DESIGN_FLOW_DIR)/regions.tcl

flow::move_off_lanes
flow::join_regions
