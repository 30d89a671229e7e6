# Before the tree: the core clock's trunk and branches by hand, and the tree
# builder limited to the register branches, the clock gates and fab_clk

source $::env(FLOW_LIB)/setup.tcl
source $::env(DESIGN_FLOW_DIR)/clock_tree.tcl
source $::env(DESIGN_FLOW_DIR)/regions.tcl

set_wire_rc -clock -layer M5
flow::lift_regions

set roots [flow::build_core_clock core_clk $::env(CLOCK_SEGMENT)]

# Without the list the tree builder would buffer the trunk again, and a gated
# net gets a tree only when it is listed.
set nets {}
foreach {branch net_name} $roots {
    lappend nets $net_name
    lappend nets {*}[flow::gated_clock_nets [[flow::block] findNet $net_name]]
}
lappend nets [[flow::port_net fab_clk] getName]
utl::info FLW 945 "Tree builder on [llength $nets] nets"

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $nets]]
