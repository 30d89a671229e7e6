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

proc flow::sample_arrival {branch pins lane_latency corner} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [flow::clock_arrival $pin $corner]}]
    }
    set mean [expr {$sum / [llength $pins]}]
    if {[string match lane* $branch]} {
        set mean [expr {$mean + [dict get $lane_latency $corner]}]
    }
    return $mean
}

# Each branch's sample arrival at one corner
proc flow::trim_measure {samples lane_latency corner} {
    sta::worst_slack_cmd max
    set found [dict create]
    dict for {branch pins} $samples {
        dict set found $branch [flow::sample_arrival $branch $pins $lane_latency $corner]
    }
    return $found
}

# A branch's modelled arrivals at slow and fast with k of its n buffers slow:
# straight between all fast and all slow, plus the error that the last
# measurement found
proc flow::trim_model {model branch k} {
    lassign [dict get $model $branch] n base_s reach_s base_f reach_f error_s error_f
    return [list [expr {$base_s + $k * ($reach_s - $base_s) / $n + $error_s}] \
                 [expr {$base_f + $k * ($reach_f - $base_f) / $n + $error_f}]]
}

# The largest error of the best choice for each branch against the targets
# ts and tf, the error at either corner counting alike. Returns {error
# {branch k ...}}.
proc flow::trim_fit {options ts tf} {
    set worst 0.0
    set choice [dict create]
    dict for {branch arrivals} $options {
        set best Inf
        set best_k 0
        set k 0
        foreach {as af} $arrivals {
            set error [expr {max(abs($as - $ts), abs($af - $tf))}]
            if {$error < $best} {
                set best $error
                set best_k $k
            }
            incr k
        }
        dict set choice $branch $best_k
        set worst [expr {max($worst, $best)}]
    }
    return [list $worst $choice]
}

# Targets at slow and fast, and each branch's count of slow buffers, that
# leave the least largest error at either corner: a coarse grid over the
# modelled arrivals, then a finer one round its best point
proc flow::trim_choose {model} {
    set options [dict create]
    set all_s {}
    set all_f {}
    dict for {branch entry} $model {
        set n [lindex $entry 0]
        set arrivals {}
        for {set k 0} {$k <= $n} {incr k} {
            lassign [flow::trim_model $model $branch $k] as af
            lappend arrivals $as $af
            lappend all_s $as
            lappend all_f $af
        }
        dict set options $branch $arrivals
    }
    set low_s [tcl::mathfunc::min {*}$all_s]
    set high_s [tcl::mathfunc::max {*}$all_s]
    set low_f [tcl::mathfunc::min {*}$all_f]
    set high_f [tcl::mathfunc::max {*}$all_f]
    set best [list Inf {} 0 0]
    foreach steps {40 8} {
        set step_s [expr {max(0.05, ($high_s - $low_s) / $steps)}]
        set step_f [expr {max(0.05, ($high_f - $low_f) / $steps)}]
        for {set i 0} {$i <= $steps} {incr i} {
            set ts [expr {$low_s + $i * $step_s}]
            for {set j 0} {$j <= $steps} {incr j} {
                set tf [expr {$low_f + $j * $step_f}]
                lassign [flow::trim_fit $options $ts $tf] error choice
                if {$error < [lindex $best 0]} {
                    set best [list $error $choice $ts $tf]
                }
            }
        }
        # The finer grid spans two coarse steps round the best point
        lassign $best error choice ts tf
        set low_s [expr {$ts - $step_s}]
        set high_s [expr {$ts + $step_s}]
        set low_f [expr {$tf - $step_f}]
        set high_f [expr {$tf + $step_f}]
    }
    return $best
}

# Each branch's first count buffers slow, the rest fast
proc flow::trim_apply {buffers choice fast slow} {
    dict for {branch insts} $buffers {
        set count [dict get $choice $branch]
        set k 0
        foreach inst $insts {
            flow::set_flavour $inst [expr {$k < $count ? $slow : $fast}]
            incr k
        }
    }
}

# Trims the branches toward a common arrival at the slow and the fast corner
# alike. The flow has L and R cells only, so each buffer of a branch is fast
# (L) or slow (R), and the two flavours' delays do not scale alike from SS
# to FF: on run 19, trimmed at slow alone, the branches slowed with R cells
# came 15 to 20 ps early at FF, and lane 2, all L, 30.3 ps late (runs/r19).
# Every buffer goes to L and then to R once, to measure each branch's range
# at both corners; then each branch takes R on as many buffers, from its
# head, as leave the least largest error at either corner against targets
# chosen for both, and two rounds correct the model by the measured error.
# A second trim on the same database starts from the first one's cells.
# Returns {branch {before after slow_buffers}}, arrivals at slow.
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
    foreach corner {slow fast} {
        dict set before $corner [flow::trim_measure $samples $lane_latency $corner]
    }
    foreach flavour [list $fast $slow] {
        dict for {branch insts} $buffers {
            foreach inst $insts {
                flow::set_flavour $inst $flavour
            }
        }
        foreach corner {slow fast} {
            dict set range $flavour $corner [flow::trim_measure $samples $lane_latency $corner]
        }
    }
    set model [dict create]
    dict for {branch insts} $buffers {
        dict set model $branch [list [llength $insts] \
            [dict get $range $fast slow $branch] [dict get $range $slow slow $branch] \
            [dict get $range $fast fast $branch] [dict get $range $slow fast $branch] 0.0 0.0]
    }
    set span {}
    foreach corner {slow fast} {
        foreach flavour [list $fast $slow] {
            set values [dict values [dict get $range $flavour $corner]]
            lappend span [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
        }
    }
    utl::info FLW 980 [format "Clock trim: %d branches; all buffers fast %.1f to %.1f and all slow %.1f to %.1f ps at slow, %.1f to %.1f and %.1f to %.1f ps at fast" \
        [dict size $buffers] {*}$span]

    # Each round chooses targets and counts on the model, sets the counts'
    # slow cells on each branch's first buffers, measures, and takes the
    # measured error into the model. The round with the least measured error
    # stands.
    set best {}
    for {set round 0} {$round < 3} {incr round} {
        lassign [flow::trim_choose $model] error choice ts tf
        flow::trim_apply $buffers $choice $fast $slow
        set measured_s [flow::trim_measure $samples $lane_latency slow]
        set measured_f [flow::trim_measure $samples $lane_latency fast]
        set worst 0.0
        dict for {branch entry} $model {
            set k [dict get $choice $branch]
            lassign [flow::trim_model $model $branch $k] as af
            lassign $entry n base_s reach_s base_f reach_f error_s error_f
            set error_s [expr {$error_s + [dict get $measured_s $branch] - $as}]
            set error_f [expr {$error_f + [dict get $measured_f $branch] - $af}]
            dict set model $branch [list $n $base_s $reach_s $base_f $reach_f $error_s $error_f]
            set worst [expr {max($worst, abs([dict get $measured_s $branch] - $ts), abs([dict get $measured_f $branch] - $tf))}]
        }
        utl::info FLW 983 [format "Clock trim, round %d: targets %.1f ps at slow and %.1f ps at fast, %.1f ps modelled and %.1f ps measured at worst" \
            [expr {$round + 1}] $ts $tf $error $worst]
        if {$best eq "" || $worst < [lindex $best 0]} {
            set best [list $worst $choice $measured_s $measured_f [expr {$round + 1}]]
        }
    }
    lassign $best worst best_choice measured_s measured_f round
    if {$best_choice ne $choice} {
        set choice $best_choice
        flow::trim_apply $buffers $choice $fast $slow
        set measured_s [flow::trim_measure $samples $lane_latency slow]
        set measured_f [flow::trim_measure $samples $lane_latency fast]
    }
    utl::info FLW 984 "Clock trim: round $round's choice stands"

    set result [dict create]
    dict for {branch pins} $samples {
        set kept [dict get $choice $branch]
        dict set result $branch [list [dict get $before slow $branch] [dict get $measured_s $branch] $kept]
        utl::info FLW 981 [format "Clock trim: %-8s %7.1f to %7.1f ps at slow, %7.1f to %7.1f ps at fast, %d of %d buffers slow" \
            $branch [dict get $before slow $branch] [dict get $measured_s $branch] \
            [dict get $before fast $branch] [dict get $measured_f $branch] $kept [llength [dict get $buffers $branch]]]
    }
    utl::info FLW 982 [format "Clock trim: branches now at %.1f to %.1f ps at slow and %.1f to %.1f ps at fast" \
        [tcl::mathfunc::min {*}[dict values $measured_s]] [tcl::mathfunc::max {*}[dict values $measured_s]] \
        [tcl::mathfunc::min {*}[dict values $measured_f]] [tcl::mathfunc::max {*}[dict values $measured_f]]]
    return $result
}
