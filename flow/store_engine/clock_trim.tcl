# Core clock trim on the routed database
#
# The branches are balanced on an estimate of M5 wires (clock_tree.tcl), and
# the router then puts each branch on its own mix of M4 to M7. On run 14's
# routed top the branches moved by -52 to +30 ps against that estimate (the
# north lanes' pins -30 to -45 ps, u_l2_retime0 +30 ps), which left port
# skew at 54.5 ps and most of the hold and input misses between the levels.
# Here each branch is trimmed on extracted wires by the threshold flavour of
# its chain's buffers: the L, R and SL cells of one size share footprint and
# pins, so a swap changes no wire, and the database needs no new routing.
# A branch that arrives early takes R buffers in place of L.

namespace eval flow {
    # Flavours from the fastest to the slowest, of those the flow uses
    variable clock_flavours {L R}
    # Registers timed for each branch's arrival; a swap ahead of them moves
    # every register of the branch alike
    variable trim_sample 16
}

# Clock pins of a branch to time it by, evenly spread over its sinks
proc flow::trim_sample {pins} {
    variable trim_sample
    set count [llength $pins]
    if {$count <= $trim_sample} {
        return $pins
    }
    set sample {}
    for {set k 0} {$k < $trim_sample} {incr k} {
        lappend sample [lindex $pins [expr {$k * $count / $trim_sample}]]
    }
    return $sample
}

# The branch's own buffers between the centre and its tree: the chain and its
# delay pads
proc flow::branch_buffers {branch} {
    set found {}
    foreach inst [[flow::block] getInsts] {
        if {[regexp "^clock_${branch}_(\\d+|pad\\d+)\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# The same cell in another flavour, or "" where the flow has no such cell
proc flow::flavoured {master_name flavour} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem]} {
        return ""
    }
    if {[[ord::get_db] findMaster $stem$flavour] eq "NULL"} {
        return ""
    }
    return $stem$flavour
}

proc flow::set_flavour {inst flavour} {
    $inst swapMaster [flow::master [flow::flavoured [[$inst getMaster] getName] $flavour]]
}

proc flow::sample_arrival {branch pins lane_latency} {
    sta::worst_slack_cmd max
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [flow::clock_arrival $pin slow]}]
    }
    set mean [expr {$sum / [llength $pins]}]
    if {[string match lane* $branch]} {
        set mean [expr {$mean + $lane_latency}]
    }
    return $mean
}

proc flow::trim_measure {samples lane_latency} {
    set found [dict create]
    dict for {branch pins} $samples {
        dict set found $branch [flow::sample_arrival $branch $pins $lane_latency]
    }
    return $found
}

# Trims the branches toward a common arrival at the slow corner. The flow
# has L and R cells only, so each buffer of a branch is fast (L) or slow (R).
# Every buffer goes to L and then to R once, to measure each branch's range;
# then each branch takes R on as many buffers, from its head, as bring it
# nearest the target, and two rounds correct the count. The target is the
# latest branch's arrival with all its buffers fast, or, when the earliest
# branch cannot reach that, the point midway that leaves the least error
# either way. A second trim on the same database starts from the first one's
# cells. Returns {branch {before after slow_buffers}}.
proc flow::trim_core_clock {lane_latency} {
    variable clock_flavours
    lassign $clock_flavours fast slow
    set sinks [flow::core_clock_sinks]
    set samples [dict create]
    set buffers [dict create]
    dict for {branch pins} $sinks {
        dict set samples $branch [flow::trim_sample $pins]
        set own {}
        foreach inst [flow::branch_buffers $branch] {
            set name [[$inst getMaster] getName]
            if {[flow::flavoured $name $fast] ne "" && [flow::flavoured $name $slow] ne ""} {
                lappend own $inst
            }
        }
        if {[llength $own] == 0} {
            flow::fail "clock trim: branch $branch has no buffers of its own to swap"
        }
        dict set buffers $branch $own
    }
    set before [flow::trim_measure $samples $lane_latency]
    foreach flavour [list $fast $slow] {
        dict for {branch insts} $buffers {
            foreach inst $insts {
                flow::set_flavour $inst $flavour
            }
        }
        dict set range $flavour [flow::trim_measure $samples $lane_latency]
    }
    set base [dict get $range $fast]
    set reach [dict get $range $slow]
    set latest [tcl::mathfunc::max {*}[dict values $base]]
    set least_reach [tcl::mathfunc::min {*}[dict values $reach]]
    set target [expr {$least_reach >= $latest ? $latest : ($latest + $least_reach) / 2.0}]
    utl::info FLW 980 [format "Clock trim: %d branches at %.1f to %.1f ps at slow; all buffers fast %.1f to %.1f, all slow %.1f to %.1f; target %.1f ps" \
        [dict size $before] [tcl::mathfunc::min {*}[dict values $before]] [tcl::mathfunc::max {*}[dict values $before]] \
        [tcl::mathfunc::min {*}[dict values $base]] $latest $least_reach [tcl::mathfunc::max {*}[dict values $reach]] $target]

    # The slow cell on each branch's first buffers: counted from the fast
    # arrival, then corrected twice on the measured one
    set kept [dict create]
    dict for {branch insts} $buffers {
        dict set kept $branch 0
    }
    set arrivals $base
    for {set round 0} {$round < 3} {incr round} {
        if {$round > 0} {
            set arrivals [flow::trim_measure $samples $lane_latency]
        }
        dict for {branch insts} $buffers {
            set count [llength $insts]
            set step [expr {([dict get $reach $branch] - [dict get $base $branch]) / $count}]
            if {$step <= 0} continue
            set keep [dict get $kept $branch]
            set change [expr {int(round(($target - [dict get $arrivals $branch]) / $step))}]
            set next [expr {max(0, min($count, $keep + $change))}]
            set k 0
            foreach inst $insts {
                flow::set_flavour $inst [expr {$k < $next ? $slow : $fast}]
                incr k
            }
            dict set kept $branch $next
        }
    }

    set result [dict create]
    set after [flow::trim_measure $samples $lane_latency]
    dict for {branch arrival} $after {
        dict set result $branch [list [dict get $before $branch] $arrival [dict get $kept $branch]]
        utl::info FLW 981 [format "Clock trim: %-8s %7.1f to %7.1f ps at slow, %d of %d buffers slow" \
            $branch [dict get $before $branch] $arrival [dict get $kept $branch] [llength [dict get $buffers $branch]]]
    }
    utl::info FLW 982 [format "Clock trim: branches now at %.1f to %.1f ps at slow" \
        [tcl::mathfunc::min {*}[dict values $after]] [tcl::mathfunc::max {*}[dict values $after]]]
    return $result
}
