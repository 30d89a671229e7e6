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

# The top's setup repair removes no buffers, as at its global route: on run
# 42's routed top, OpenROAD's repair_timing -setup stopped on signal 11 at
# its first move, a buffer removal (Resizer::stitchTrees under
# UnbufferMove::doMove). A setup call without a move sequence of its own
# gets -skip_buffer_removal here; the ECO's other steps are unchanged.
if {[info commands ::flow_stock_repair_timing] eq ""} {
    rename ::repair_timing ::flow_stock_repair_timing
    proc ::repair_timing {args} {
        if {"-setup" in $args && "-sequence" ni $args && "-skip_buffer_removal" ni $args} {
            lappend args -skip_buffer_removal
        }
        uplevel 1 [list ::flow_stock_repair_timing {*}$args]
    }
}
