# After global routing: the spine's usage by layer, the slack, and the core
# clock's arrivals and clock slew on the global route's parasitics

source $::env(FLOW_LIB)/setup.tcl
source $::env(DESIGN_FLOW_DIR)/reports.tcl
source $::env(DESIGN_FLOW_DIR)/clock_tree.tcl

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
