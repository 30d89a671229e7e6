# ECO on the routed database, before the final report: setup, hold, slew
# and capacitance repair, the setup and hold repair timed on extracted
# parasitics, the slew repair on the resizer's estimate from placement,
# the new and resized cells legalised with every
# other cell locked, and only their nets routed again. The result replaces
# the copy of 5_route.odb that the fill step wrote as 6_1_fill.odb. A level
# adds its own constraints and legalisation steps in eco_level.tcl.

source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/reroute_sessions.tcl
source $::env(FLOW_LIB)/eco_slew.tcl
set level_hooks $::env(DESIGN_FLOW_DIR)/eco_level.tcl
if {[file exists $level_hooks]} {
    source $level_hooks
}

# The final stage's environment no longer holds DONT_USE_CELLS, and without
# it repair took an HB1xp67 for a long output net (222 ps at SS on run 17's
# first ECO). The make file passes the list as ECO_DONT_USE.
if {![info exists ::env(ECO_DONT_USE)] || [string trim $::env(ECO_DONT_USE)] eq ""} {
    flow::fail "ECO_DONT_USE is not set: the ECO needs the flow's list of cells not to use"
}
set_dont_use $::env(ECO_DONT_USE)

# The repair margins, checked before any change. The setup margin is the
# level's (eco_level.tcl sets flow::eco_setup_margin), 0 ps where it sets none.
namespace eval flow {
    variable eco_setup_margin
}
if {![info exists flow::eco_setup_margin]} {
    set flow::eco_setup_margin 0.0
}
foreach name {SLEW_MARGIN CAP_MARGIN ECO_HOLD_MARGIN ECO_BLOCK_HOLD_MARGIN} {
    if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
        flow::fail "the ECO needs $name, a number, from the level's configuration"
    }
}

set block [flow::block]
set report $::env(REPORTS_DIR)/eco.rpt
file delete $report

# Parasitics, unless a step before the ECO in this session has read them
# from the same wires (ECO_PARASITICS_READ)
if {!([info exists ::env(ECO_PARASITICS_READ)] && $::env(ECO_PARASITICS_READ) == 1)} {
    set ::env(ECO_SPEF) $::env(RESULTS_DIR)/5_route_eco.spef
    if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
            $::env(FLOW_LIB)/eco_extract.tcl >& $::env(LOG_DIR)/6_1_eco_extract.log} message]} {
        flow::fail "extraction for the ECO failed: $message"
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(ECO_SPEF)
    }
}

# Constraints as the clock tree stage repaired them
flow::read_built_constraints
if {[info commands flow::eco_constraints] ne ""} {
    flow::eco_constraints
}
set_propagated_clock [all_clocks]
flow::eco_summary $report "routed, before the ECO"

# Cells as they stand, to find what repair adds or resizes
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
# The fill cells go, and come back after legalisation as the same masters:
# the final stage's environment no longer holds FILL_CELLS
set fill_masters [flow::eco_remove_fill]
global_route -start_incremental

# Hold endpoints that repair leaves (RSZ-0064) get a delay buffer of their
# own right before the pin, where the pin's setup slack is larger than the
# buffer can take. On run 16's routed top the ECO's repair left the request
# and response inputs of one lane at down to -6.4 ps of hold at FF, with 21
# to 127 ps of setup slack at SS. A macro's input pins are padded to a
# margin of their own, ECO_BLOCK_HOLD_MARGIN: at the top, flat timing of run
# 16 read hold inside a lane 13.5 ps worse than the lane's view did at its
# pins (runs/r17).
namespace eval flow {
    variable hold_pad BUFx2_ASAP7_75t_R
    variable hold_pad_count 0
}

# An instance's pin by the timer's name, or NULL (a port). The database
# escapes the brackets of instance names, so the timer's own pin is asked.
proc flow::eco_iterm {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        return NULL
    }
    set iterm [sta::sta_to_db_pin $pin]
    return [expr {$iterm eq "" ? "NULL" : $iterm}]
}

proc flow::eco_pad_hold {margin block_margin setup_floor} {
    variable hold_pad
    variable hold_pad_count
    # The endpoints' names and slacks first: any other query of the timer,
    # and any edit of the netlist, invalidates the paths found
    set found [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max [expr {max($margin, $block_margin)}]] {
        dict set found [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    set targets {}
    set skipped 0
    dict for {name hold} $found {
        set iterm [flow::eco_iterm $name]
        if {$iterm eq "NULL"} {
            incr skipped
            continue
        }
        set wanted [expr {[[[$iterm getInst] getMaster] isBlock] ? $block_margin : $margin}]
        if {$hold >= $wanted} continue
        set setup [get_property [get_pins $name] slack_max]
        if {![string is double -strict $setup] || $setup < $setup_floor} {
            incr skipped
            continue
        }
        lappend targets $name
    }
    foreach name $targets {
        lassign [flow::iterm_xy [flow::eco_iterm $name]] x y
        set inst_name eco_hold_pad_${hold_pad_count}_
        insert_buffer -buffer_cell $hold_pad -load_pins [get_pins $name] \
            -buffer_name $inst_name -net_name ${inst_name}net \
            -location [list [flow::um $x] [flow::um $y]]
        incr hold_pad_count
    }
    utl::info FLW 974 "ECO: [llength $targets] hold endpoints padded with $hold_pad, $skipped left (setup under $setup_floor ps, or no pin)"
    return [llength $targets]
}

# Setup is repaired to a margin of its own: on run 17 the repair ended at
# +0.4 ps with the new nets unrouted, and the routed result read -15.2 ps
repair_timing -setup -setup_margin $flow::eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -repair_tns 100
foreach round {1 2} {
    if {[flow::eco_pad_hold $::env(ECO_HOLD_MARGIN) $::env(ECO_BLOCK_HOLD_MARGIN) 30.0] == 0} break
}

# Slew and capacitance repair last. It reads the resizer's own estimate of
# the wires, which the extracted parasitics do not give it: on wire-load
# models (EST-0027) it saw no wire on a long reset net and left 3 slew
# misses there (runs/r17). Here it repairs on the estimate from placement,
# with the platform's layer resistance and capacitance and the flow's slew
# and capacitance margins. It comes after the timing repair, since with that
# estimate in place the setup repair stopped on GRT-0703 (a net's pin
# without a segment of the incremental global route) on run 17's database.
# On run 19 it found 13 nets; the route that followed failed, but on its
# second attempt in the session whose first had stopped on DRT-1231, as
# did the same route with the repair on wire-load models (runs/r19); the
# route now runs in sessions of its own. The extracted parasitics are read
# again afterwards for the report.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
# Then the drivers of nets that the extracted wires put near the limit one
# size up (eco_slew.tcl), a lane's input pins counted with the cells' limit
# though its view gives them none. Nets that the repair above has buffered
# read without wire here, their old parasitics on the part left. With the
# whole design held to the cells' limit in the repair above as well, run 27
# (run 22's route) left one pin over at SS, 322.5 ps after the ECO's route,
# but the buffers on lane 7's scan inputs took the joined netlist's setup
# on that scan path in functional mode from -15.5 to -51.1 ps, which the
# repair after them does not see; the repair keeps its limits here, and the
# lanes' pins take theirs from the views (views.tcl) at the next rebuild
# (runs/r26).
flow::eco_upsize_slew 0.85
# Nets still over 95% of the limit after that get a buffer half-way
# (eco_slew.tcl). In run 31 (this ECO on run 26's route), 35 nets read over
# 272 ps after three rounds of resizing, the worst 711.6 ps at lane 6's
# l2_credit; with a BUFx4f half-way on each, flat timing found no pin over
# the limit, but the BUFx4f on lane 7's scan_in[1] took 76.8 ps with 167 ps
# at its input, and the functional mode's scan path into lane 7 went from
# -8.8 to -55.5 ps. The buffer is now as strong as the drivers of such
# wires, and nets under 95% are left to the resizing.
flow::eco_buffer_slew 0.95 BUFx12f_ASAP7_75t_R

set changed [flow::eco_changed $before]
utl::info FLW 970 "ECO: [llength $changed] cells added or resized"
flow::eco_legalise $changed
set rerouted [flow::eco_clear_wires $changed]
# The nets of any marker that the route stage left are routed again with
# them. On run 19 the route stage ended with two M3 spacing markers of one
# net against a lane's obstruction. Where the route stage's own repair ran
# after the router (5_2_route_repair.rpt, newer than the router's
# 5_route_drc.rpt), its report holds what is left: run 22's ECO read the
# router's report and routed again a net that the repair had cleared.
set marker_report $::env(REPORTS_DIR)/5_route_drc.rpt
set repair_report $::env(REPORTS_DIR)/5_2_route_repair.rpt
if {[file exists $repair_report] && (![file exists $marker_report]
        || [file mtime $repair_report] >= [file mtime $marker_report])} {
    set marker_report $repair_report
}
set marked [flow::marker_nets $marker_report]
foreach name $marked {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        flow::fail "the route stage's marker names no net: $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
utl::info FLW 975 "ECO: [llength $marked] nets of the route stage's markers ([file tail $marker_report]) routed again"
global_route -end_incremental


# Nets that repair split under the incremental global route have lost
# their wires already, so they count apart from the wires cleared above. On
# run 39's lane the ECO inserted 21 hold buffers and resized nothing, cleared
# no wire, and left their 42 nets unrouted.
set bare 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr bare
    }
}
utl::info FLW 997 "ECO: $bare signal nets without wires after the ECO's changes"

# The detailed route runs in sessions of its own (flow/common/reroute.tcl,
# through reroute_sessions.tcl) on a copy of the database written here
if {$rerouted == 0 && $bare == 0} {
    filler_placement $fill_masters
    global_connect
    flow::eco_summary $report "after the ECO, nothing to route"
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    return
}
set unrouted 6_1_eco_unrouted.odb
orfs_write_db $::env(RESULTS_DIR)/$unrouted
flow::eco_summary $report "after the ECO, new nets without parasitics"
set violations [flow::reroute $unrouted 5_route.sdc 6_1_fill.odb {} $fill_masters 6_1_eco_route]
utl::info FLW 971 "ECO: $rerouted net wires removed and routed again, $violations violations"
file delete $::env(RESULTS_DIR)/$unrouted
if {$violations > 0 && !([info exists ::env(ALLOW_ROUTE_VIOLATIONS)] && $::env(ALLOW_ROUTE_VIOLATIONS) == 1)} {
    flow::fail "the ECO's detailed routing ended with $violations violations"
}

# The slew round on the routed result (eco_post.tcl), on its own extraction.
# Each runs in a session of its own, since extraction drops the router's
# patches from the database in memory; this session's database is the one
# before the route, and the result stays in 6_1_fill.odb.
set eco_env [dict create]
foreach name {ECO_ODB ECO_SPEF} {
    if {[info exists ::env($name)]} {
        dict set eco_env $name $::env($name)
    }
}
set ::env(ECO_ODB) $::env(RESULTS_DIR)/6_1_fill.odb
set ::env(ECO_SPEF) $::env(RESULTS_DIR)/6_1_eco_post.spef
if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
        $::env(FLOW_LIB)/eco_extract.tcl >& $::env(LOG_DIR)/6_1_eco_post_extract.log} message]} {
    flow::fail "extraction of the ECO's routed result failed: $message"
}
set ::env(ECO_POST_IN) 6_1_fill.odb
set ::env(ECO_POST_SPEF) $::env(ECO_SPEF)
set ::env(ECO_POST_RESULT) $::env(RESULTS_DIR)/6_1_eco_post.result
file delete $::env(ECO_POST_RESULT)
if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
        $::env(FLOW_LIB)/eco_post.tcl >& $::env(LOG_DIR)/6_1_eco_post.log} message]} {
    flow::fail "the ECO's slew round on its routed result failed (see 6_1_eco_post.log): $message"
}
if {![file exists $::env(ECO_POST_RESULT)]} {
    flow::fail "the ECO's slew round on its routed result wrote no result"
}
set channel [open $::env(ECO_POST_RESULT)]
set post [string trim [read $channel]]
close $channel
file delete $::env(ECO_POST_RESULT) $::env(ECO_SPEF)
unset ::env(ECO_ODB) ::env(ECO_SPEF)
dict for {name value} $eco_env {
    set ::env($name) $value
}
if {$post eq "clean"} {
    utl::info FLW 989 "ECO round on the routed result: no net over the slew threshold, no setup miss"
} elseif {[llength $post] == 4 && [lindex $post 0] eq "changed"
          && [string is integer -strict [lindex $post 1]] && [string is integer -strict [lindex $post 2]]
          && [string is integer -strict [lindex $post 3]]} {
    utl::info FLW 989 "ECO round on the routed result: [lindex $post 1] nets buffered, [lindex $post 2] cells resized, [lindex $post 3] violations (6_1_eco_post.log)"
    if {[lindex $post 3] > 0 && !([info exists ::env(ALLOW_ROUTE_VIOLATIONS)] && $::env(ALLOW_ROUTE_VIOLATIONS) == 1)} {
        flow::fail "the detailed routing of the ECO's round on its routed result ended with [lindex $post 3] violations"
    }
} else {
    flow::fail "the ECO's slew round on its routed result wrote an unknown result: $post"
}
