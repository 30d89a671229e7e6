# The top's additions to the ECO: the clock tree stage's constraint changes,
# and the legalisation steps of the other stages

source $::env(DESIGN_FLOW_DIR)/regions.tcl

proc flow::eco_constraints {} {
    set_case_analysis 0 [get_ports test_mode]
    set_false_path -from [get_ports {core_rst_n fab_rst_n}] -to [all_outputs]
}

proc flow::eco_before_legalise {} {
    flow::join_regions
    flow::move_off_lanes
}
