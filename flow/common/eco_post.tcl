# The ECO's slew round on its own routed result, in a session of its own
# (eco.tcl starts it after the ECO's detailed route).
# The ECO judges slew on the parasitics of the route before it, but each net
# whose driver it resizes or buffers loses its wires and is routed again. In
# run 32 the ECO took the drivers of u_l2_retime3's wr_addr[35] and [47] from
# BUFx3 to BUFx4 at 302.5 and 280.6 ps; routed again, the two nets read 355.2
# and 329.3 ps at SS in the final database, against the cells' 320 ps, and
# sign-off's electrical check found the same two pins (runs/r30).
# Here the routed result ECO_POST_IN (in the results folder) is timed on its
# extracted parasitics ECO_POST_SPEF; each net still over 95% of the limit
# gets a buffer half-way (eco_slew.tcl), and only those nets are routed
# again, in sessions of their own, into 6_1_fill.odb. Where setup at the
# slow corner still misses on those parasitics, the cells on the failing
# paths are sized up (no buffer added or removed) to the ECO's setup margin,
# and their nets are routed again with the buffered ones. The outcome goes
# to ECO_POST_RESULT: "clean", or "changed N M V" with N buffers, M resized
# cells and V the router's violations at its end.

source $::env(FLOW_LIB)/setup.tcl
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_LIB)/reroute_sessions.tcl
source $::env(FLOW_LIB)/eco_slew.tcl
source $::env(FLOW_LIB)/clocks.tcl
set level_hooks $::env(DESIGN_FLOW_DIR)/eco_level.tcl
if {[file exists $level_hooks]} {
    source $level_hooks
}
foreach name {ECO_POST_IN ECO_POST_SPEF ECO_POST_RESULT ECO_DONT_USE} {
    if {![info exists ::env($name)]} {
        flow::fail "the ECO's slew round needs $name"
    }
}
load_design $::env(ECO_POST_IN) 5_route.sdc
set_dont_use $::env(ECO_DONT_USE)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_POST_SPEF)
}
flow::read_built_constraints
if {[info commands flow::eco_constraints] ne ""} {
    flow::eco_constraints
}
set_propagated_clock [all_clocks]
set report $::env(REPORTS_DIR)/eco.rpt
flow::eco_summary $report "after the ECO's route, extracted"

proc flow::eco_post_result {text} {
    set channel [open $::env(ECO_POST_RESULT) w]
    puts $channel $text
    close $channel
}

set block [flow::block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
set fill_masters [flow::eco_remove_fill]
global_route -start_incremental
set inserted [flow::eco_buffer_slew 0.95 BUFx12f_ASAP7_75t_R]

# Setup on the routed result. The ECO repairs to its margin with the wires
# of the nets it changed unknown; on run 36 its route left one endpoint at
# -6.9 ps at SS (l2x4_wr_data[170], driven through an INVx1 with 215.7 ps of
# slew; runs/r36). Sizing alone keeps the change to the cells on the path:
# on run 37's final database this round took that INVx1 to INVx2 and read
# +5.0 ps before the net's new route (runs/r37).
namespace eval flow {
    variable eco_setup_margin
}
if {![info exists flow::eco_setup_margin]} {
    set flow::eco_setup_margin 0.0
}
set resized 0
set worst [sta::worst_slack -scene slow -max]
if {$worst < 0.0} {
    set sized_before [dict create]
    foreach inst [$block getInsts] {
        dict set sized_before [$inst getName] [[$inst getMaster] getName]
    }
    utl::info FLW 990 [format "ECO setup round: %.1f ps at the slow corner, cells on the failing paths sized up" $worst]
    repair_timing -setup -setup_margin $flow::eco_setup_margin -sequence sizeup \
        -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -repair_tns 100
    foreach inst [flow::eco_changed $sized_before] {
        if {[dict exists $sized_before [$inst getName]]} {
            incr resized
        }
    }
    utl::info FLW 991 [format "ECO setup round: %d cells resized, %.1f ps at the slow corner on the parasitics before their route" \
        $resized [sta::worst_slack -scene slow -max]]
}

# This script is the session's main script, where a return would be an error
# (run 36's final stage stopped on it when no net needed a buffer)
if {$inserted == 0 && $resized == 0} {
    global_route -end_incremental
    flow::eco_post_result clean
} else {
    set changed [flow::eco_changed $before]
    flow::eco_legalise $changed
    set cleared [flow::eco_clear_wires $changed]
    global_route -end_incremental
    set unrouted 6_1_eco_post_unrouted.odb
    orfs_write_db $::env(RESULTS_DIR)/$unrouted
    set violations [flow::reroute $unrouted 5_route.sdc 6_1_fill.odb {} $fill_masters 6_1_eco_post_route]
    file delete $::env(RESULTS_DIR)/$unrouted
    utl::info FLW 989 "ECO round on the routed result: $inserted buffers, $resized cells resized, $cleared nets routed again, $violations violations"
    flow::eco_post_result "changed $inserted $resized $violations"
}
