# Detailed routing of a routed database's cleared nets, in a session of its
# own (flow/common/reroute_sessions.tcl starts it): the database REROUTE_IN
# from the results folder with its constraints REROUTE_SDC, the wires of the
# nets named in REROUTE_NETS and of the nets on the pins named in
# REROUTE_PINS removed and routed again (the clock nets' non-default rules
# taken off first), fill cells of the masters in
# REROUTE_FILL where it names any, supply connections, and the result
# written as REROUTE_OUT. The outcome goes to REROUTE_RESULT: "routed N",
# with N the router's violations at its end, or "pins P ..." where the
# router stopped with DRT-1231 on pins without an access point. The database
# is written in the first case only.

source $::env(FLOW_LIB)/setup.tcl
source $::env(SCRIPTS_DIR)/load.tcl
foreach name {REROUTE_IN REROUTE_SDC REROUTE_OUT REROUTE_RESULT REROUTE_DRC REROUTE_NETS REROUTE_PINS REROUTE_FILL} {
    if {![info exists ::env($name)]} {
        flow::fail "the routing session needs $name"
    }
}
load_design $::env(REROUTE_IN) $::env(REROUTE_SDC)

proc flow::reroute_result {text} {
    set channel [open $::env(REROUTE_RESULT) w]
    puts $channel $text
    close $channel
}

set block [flow::block]

# The non-default rules come off the clock nets first. With them, an
# incremental route read 235 spacing markers between the rails and clock
# wires that the full route had left and that the technology LEF's rules
# allow (run 13's lane), and run 20's route stage repair sat at 341 markers
# over its first two iterations (runs/r20); the wires stand as routed, and
# new wires keep the technology's own rules, which sign-off judges.
set dropped 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr dropped
    }
}
utl::info FLW 973 "Routing session: non-default rules taken off $dropped nets"

set nets {}
foreach name $::env(REROUTE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        flow::fail "no net $name to route again"
    }
    lappend nets $net
}
foreach pin $::env(REROUTE_PINS) {
    # As the router prints it, with the database's escapes
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        flow::fail "the router named a pin of no instance: $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        flow::fail "the router named a pin that its instance lacks: $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
    }
}
if {[llength $nets]} {
    global_route -start_incremental
    set cleared 0
    foreach net [lsort -unique $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    global_route -end_incremental
    utl::info FLW 977 "Routing session: $cleared nets cleared ([llength $::env(REROUTE_NETS)] by name, [llength $::env(REROUTE_PINS)] pins without access)"
}

# Teed, so that the log shows the router's progress as it runs
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $::env(REROUTE_DRC) -verbose 1} message]
set text [utl::teeStringEnd]
if {$failed} {
    set pins [lmap {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {set pin}]
    if {[llength $pins] == 0} {
        flow::fail "detailed routing stopped: $message"
    }
    flow::reroute_result "pins [lsort -unique $pins]"
    exit
}
set violations [detailed_route_num_drvs]
if {[llength $::env(REROUTE_FILL)]} {
    filler_placement $::env(REROUTE_FILL)
}
global_connect
orfs_write_db $::env(RESULTS_DIR)/$::env(REROUTE_OUT)
flow::reroute_result "routed $violations"
