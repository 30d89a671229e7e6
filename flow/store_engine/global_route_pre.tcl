# Before global routing: the repair after it adds buffers that legalisation
# has to place. The top's own legalisation wraps the stock command: new cells
# inside an east column region join its group (else they are pushed out of
# the column), cells dropped over the lanes move to the nearest lane edge
# (else DPL-0036), and the legaliser gets the top's reach.

source $::env(FLOW_LIB)/setup.tcl
source $::env(DESIGN_FLOW_DIR)/regions.tcl

rename detailed_placement stock_detailed_placement
proc detailed_placement {args} {
    flow::join_regions
    flow::move_off_lanes
    if {"-max_displacement" ni $args} {
        lappend args {*}$::env(LEGALISE_ARGS)
    }
    stock_detailed_placement {*}$args
}

# The clock nets that drive only tree cells (the trunk, the chains to the
# branches and the tree builder's upper levels) take M6 and M7; the floorplan
# stage set M4 to M7 for them. On M4 and M5 (run 20) the chains carried 93 to
# 125 ps of wire delay, which stays the same from SS to FF while their cells'
# delay falls by some 40%: lane 2's chain, 580 um with 477 um on M4, came 24 ps
# after the port registers' mean at FF, where lane 6's of 577 um with 79 um on
# M6 came 20 ps earlier. M6 has 60% of M4's resistance.
set_routing_layers -clock M6-M7

# The clock tree's non-default rules (double spacing) come off every net
# before the global route. With them, run 29's global route sat for 177
# extra iterations on one gcell of the spine, where the two NDR nets
# clock_spine0_7 and clock_spine0_7_regs between two stacked tree buffers
# read a usage of 200 against a capacity of 18 to 22, and then stopped with
# GRT-0183 (heap underflow). Taking the rules off the 121 nets shorter than
# 20 um left the same count on the net below them; taken off all 131, the
# global route of the same tree had no overflow after 3 minutes (runs/r30).
# The detailed route's sessions already take them off (reroute.tcl), and
# sign-off judges the wires by the technology's own rules.
set dropped 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr dropped
    }
}
utl::info FLW 987 "Global route: non-default rules taken off $dropped nets"
