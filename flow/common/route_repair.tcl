# The route stage's repair, in a session without a design: when detailed
# routing ended with violations, the nets that its markers name
# (5_route_drc.rpt) lose their wires and are routed again in a session of
# their own (flow/common/reroute_sessions.tcl), on 5_2_route.odb. The route
# stage's check (scripts/route_check.sh) then reads the last session's count.
# On run 19 the route stage ended with two M3 spacing markers of one net
# against a lane's obstruction, and its check stopped it (runs/r19).

source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/reroute_sessions.tcl

set stem 5_2_route_repair
foreach old [glob -nocomplain $::env(LOG_DIR)/${stem}_*.log] {
    file delete $old
}
set log $::env(LOG_DIR)/5_2_route.log
if {![file exists $log]} {
    flow::fail "route repair: no detailed routing log at $log"
}
set channel [open $log]
set counts [regexp -all -inline {Number of violations = ([0-9]+)} [read $channel]]
close $channel
if {[llength $counts] == 0} {
    flow::fail "route repair: $log reports no violation count"
}
set count [lindex $counts end]
if {$count == 0} {
    utl::info FLW 978 "Route repair: detailed routing ended with no violations, nothing to repair"
} else {
    set nets [flow::marker_nets $::env(REPORTS_DIR)/5_route_drc.rpt]
    if {[llength $nets] == 0} {
        utl::warn FLW 979 "Route repair: $count violations, but no marker names a net; left to the route check"
    } else {
        set left [flow::reroute 5_2_route.odb 5_1_grt.sdc 5_2_route.odb $nets {} $stem]
        utl::info FLW 978 "Route repair: $count violations, [llength $nets] nets routed again, $left violations left"
    }
}
# The make file's mark that the repair ran to its end
close [open $::env(RESULTS_DIR)/5_2_route_repair.done w]
