# Before global routing: the repair after it legalises with the placer's
# default reach, too short for the buffers that it drops over the lanes
# (DPL-0036), so those calls get the top's own reach.

rename detailed_placement stock_detailed_placement
proc detailed_placement {args} {
    if {"-max_displacement" ni $args} {
        lappend args {*}$::env(LEGALISE_ARGS)
    }
    stock_detailed_placement {*}$args
}
