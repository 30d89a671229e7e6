# Detailed routing of cleared nets in sessions of their own
# (flow/common/reroute.tcl), for the ECO and the route stage's repair.
# The router can stop with DRT-1231 on a pin of a net that was not
# touched, whose access the existing wires now block; the next session then
# starts again from the same database with that net cleared too. A router
# that has stopped is not run again in its own session: on run 19 a second
# detailed_route in the session whose first had stopped began from 14,434
# markers and ended at 518 to 652, where run 17's single route began from
# 358 and ended at 0 (runs/r19).

# Nets named by the markers of a router's report, each once
proc flow::marker_nets {report} {
    set names {}
    if {![file exists $report]} {
        return $names
    }
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            lappend names $name
        }
    }
    close $channel
    return [lsort -unique $names]
}

# Routes database in (in the results folder, with its constraints sdc) with
# the nets named cleared, and writes it as out, with fill cells of the masters in fill where it
# names any. Logs go to LOG_DIR as stem_N.log, a session each. Returns the
# router's violations at its end.
proc flow::reroute {in sdc out nets fill stem} {
    set ::env(REROUTE_IN) $in
    set ::env(REROUTE_SDC) $sdc
    set ::env(REROUTE_OUT) $out
    set ::env(REROUTE_NETS) $nets
    set ::env(REROUTE_FILL) $fill
    set ::env(REROUTE_DRC) $::env(REPORTS_DIR)/$stem.rpt
    foreach old [glob -nocomplain $::env(LOG_DIR)/${stem}_*.log] {
        file delete $old
    }
    set pins {}
    for {set session 1} {$session <= 4} {incr session} {
        set ::env(REROUTE_PINS) $pins
        set ::env(REROUTE_RESULT) $::env(RESULTS_DIR)/${stem}_$session.result
        file delete $::env(REROUTE_RESULT)
        set log $::env(LOG_DIR)/${stem}_$session.log
        utl::info FLW 976 "Routing session $session: [llength $nets] nets and [llength $pins] pins' nets cleared, log in [file tail $log]"
        if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
                $::env(FLOW_LIB)/reroute.tcl >& $log} message]} {
            flow::fail "routing session $session failed (see [file tail $log]): $message"
        }
        if {![file exists $::env(REROUTE_RESULT)]} {
            flow::fail "routing session $session wrote no result"
        }
        set channel [open $::env(REROUTE_RESULT)]
        set result [string trim [read $channel]]
        close $channel
        file delete $::env(REROUTE_RESULT)
        if {[lindex $result 0] eq "routed" && [string is integer -strict [lindex $result 1]]} {
            return [lindex $result 1]
        }
        if {[lindex $result 0] ne "pins" || [llength $result] < 2} {
            flow::fail "routing session $session wrote an unknown result: $result"
        }
        foreach pin [lrange $result 1 end] {
            if {$pin in $pins} {
                flow::fail "the router names pin $pin again after its net was cleared"
            }
            lappend pins $pin
        }
        utl::info FLW 972 "Routing session $session stopped on DRT-1231: [expr {[llength $result] - 1}] pins without access"
    }
    flow::fail "detailed routing still stopped after [expr {$session - 1}] sessions"
}
