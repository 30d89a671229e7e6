# After global routing: the spine's usage by layer, the slack, and the core
# clock's arrivals and clock slew on the global route's parasitics

source $::env(FLOW_LIB)/setup.tcl
source $::env(DESIGN_FLOW_DIR)/reports.tcl
source $::env(DESIGN_FLOW_DIR)/clock_tree.tcl

# Slew repair once more after the stock repairs: on run 30's global route,
# with the lanes' pins held to the cells' 320 ps by their views, 15 pins
# read over the limit after them (757 ps at lane 0's l2_credit, 531 ps at
# lane 7's scan_in[1] behind a 193 um wire), the stock setup repair having
# removed 26 buffers after the slew repair. A repair_design on that
# database buffered 62 nets and took lane 7's scan_in[1] to 186 ps. The
# setup repair after it keeps every buffer. The parasitics are the global
# route's.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -skip_buffer_removal -setup_margin 0 -repair_tns 100
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

flow::spine_usage $::env(REPORTS_DIR)/global_route.rpt
flow::stage_summary $::env(REPORTS_DIR)/global_route.rpt "global route"
flow::report_core_clock $::env(REPORTS_DIR)/global_route_clock.rpt [flow::lane_latencies]

# Slew at every load pin of the clock nets, worst first
set rows {}
foreach net [[flow::block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "NULL"} continue
        lappend rows [list [get_property $pin slew_max] [$iterm getName] [$net getName]]
    }
}
set file [open $::env(REPORTS_DIR)/global_route_clock.rpt a]
puts $file "\nClock slew at the clock nets' load pins, slow corner, worst 40 of [llength $rows]"
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 39] {
    puts $file [format "%7.1f  %s  (%s)" {*}$row]
}
close $file
