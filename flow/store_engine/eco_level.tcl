# The top's additions to the ECO: the clock tree stage's constraint changes,
# and the legalisation steps of the other stages

source $::env(DESIGN_FLOW_DIR)/regions.tcl

# Setup is repaired to 5 ps above zero, for the wires of the new nets that
# the repair cannot see: on run 17 it ended at +0.4 ps with them unrouted,
# and the routed top read -15.2 ps (runs/r17)
namespace eval flow {
    variable eco_setup_margin 5.0
}

proc flow::eco_constraints {} {
    set_case_analysis 0 [get_ports test_mode]
    set_false_path -from [get_ports {core_rst_n fab_rst_n}] -to [all_outputs]
}

proc flow::eco_before_legalise {} {
    flow::join_regions
    flow::move_off_lanes
}
