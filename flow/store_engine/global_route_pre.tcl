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
