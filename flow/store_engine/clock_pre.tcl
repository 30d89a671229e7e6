# Before the tree: the core clock's trunk and branches by hand, and the tree
# builder limited to the register branches, the clock gates and fab_clk

source $::env(FLOW_LIB)/setup.tcl
source $::env(DESIGN_FLOW_DIR)/clock_tree.tcl
source $::env(DESIGN_FLOW_DIR)/regions.tcl

# The tree's nets above its leaves route on M6 and M7 (global_route_pre.tcl)
set_wire_rc -clock -layer M6
flow::lift_regions

set roots [flow::build_core_clock core_clk $::env(CLOCK_SEGMENT)]

# Without the list the tree builder would buffer the trunk again, and a gated
# net gets a tree only when it is listed.
set nets {}
foreach {branch net_name} $roots {
    lappend nets $net_name
    lappend nets {*}[flow::gated_clock_nets [[flow::block] findNet $net_name]]
}

# fab_clk enters through a buffer at its pin. Without it the constraints'
# driving cell drove the 102 um of wire to the tree builder's first buffer,
# whose input read 75.4 ps at TT on the tree stage of run 36's placement.
set fab_net [flow::port_net fab_clk]
set fab_loads [lmap iterm [$fab_net getITerms] {set iterm}]
lassign [flow::pin_location [[flow::block] findBTerm fab_clk]] px py
set fab_net [flow::clock_buffer clock_fab_entry $flow::clock_buffer $px $py $fab_net $fab_loads clock_fab_entry_net]
lappend nets [$fab_net getName]
utl::info FLW 945 "Tree builder on [llength $nets] nets"

# The trackers' registers spread over the spine, and their trees' nets ran
# up to 72 x 98 um with the tool's defaults: 180.9 ps of slew at SS on the
# estimate under a BUFx24, and 145.1 ps at TT at sign-off (runs/r14). Smaller
# clusters and a buffer every 60 um keep each net short enough for a BUFx12.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_max_diameter 40 -distance_between_buffers 60 \
    -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $nets]]
