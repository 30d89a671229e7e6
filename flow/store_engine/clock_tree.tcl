# Core clock trunk, branches and their balance

namespace eval flow {
    variable clock_buffer BUFx12_ASAP7_75t_L
    # Delay pads of the lane tree's own branch type, so that a padded branch
    # tracks the lanes' insertion delay from SS to FF
    variable clock_pad BUFx8_ASAP7_75t_L
    variable clock_pin_offset 3.0
}

# Centre of the spine: the middle of the south row's centre channel, at the
# height of the spine's centre line
proc flow::spine_centre {} {
    variable lane_master
    variable lane_role
    set lanes [flow::instance_roles $lane_master $lane_role]
    set west [[dict get $lanes 1] getBBox]
    set east [[dict get $lanes 2] getBBox]
    set south [[dict get $lanes 0] getBBox]
    set north [[dict get $lanes 4] getBBox]
    return [list [flow::um [expr {([$west xMax] + [$east xMin]) / 2}]] \
                 [flow::um [expr {([$south yMax] + [$north yMin]) / 2}]]]
}

# Branch of a core clock load: lane<i>, the L2 retiming block of lane i
# (retime<i>), or the spine by lane column (spine0 to spine3)
proc flow::clock_branch {iterm} {
    variable lane_master
    variable lane_role
    variable clock_columns
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        if {![regexp $lane_role $name -> index]} {
            flow::fail "block $name on the core clock is no lane"
        }
        return lane$index
    }
    if {![info exists clock_columns]} {
        set lanes [flow::instance_roles $lane_master $lane_role]
        set clock_columns {}
        foreach index {1 2 3} {
            lappend clock_columns [[[dict get $lanes $index] getBBox] xMin]
        }
    }
    if {[regexp {^u_l2_retime(\d+)/} $name -> index]} {
        return retime$index
    }
    lassign [flow::iterm_xy $iterm] x y
    set column 0
    foreach edge $clock_columns {
        if {$x >= $edge} {
            incr column
        }
    }
    return spine$column
}

# Loads of a net by branch: {branch {iterm ...}}
proc flow::clock_loads {net} {
    set branches [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        dict lappend branches [flow::clock_branch $iterm] $iterm
    }
    return $branches
}

# Where a branch ends: beside a lane's clock pin, or at the centre of the
# bounding box of its registers
proc flow::branch_end {iterms} {
    variable clock_pin_offset
    set first [lindex $iterms 0]
    if {[[[$first getInst] getMaster] isBlock]} {
        lassign [flow::iterm_xy $first] x y
        return [list [expr {[flow::um $x] - $clock_pin_offset}] [flow::um $y]]
    }
    set x1 Inf
    set y1 Inf
    set x2 -Inf
    set y2 -Inf
    foreach iterm $iterms {
        lassign [flow::iterm_xy $iterm] x y
        set x1 [expr {min($x1, $x)}]
        set y1 [expr {min($y1, $y)}]
        set x2 [expr {max($x2, $x)}]
        set y2 [expr {max($y2, $y)}]
    }
    return [list [flow::um [expr {($x1 + $x2) / 2}]] [flow::um [expr {($y1 + $y2) / 2}]]]
}

# Path of a given length from the centre along the spine's centre line, then
# north or south to the end. A short branch runs out and back along the
# centre line: past its end where the die allows, or away from it first.
proc flow::branch_path {centre end length x_low x_high} {
    lassign $centre cx cy
    lassign $end ex ey
    set spare [expr {$length - abs($ey - $cy) - abs($ex - $cx)}]
    if {$spare < -1e-6} {
        flow::fail "branch to $end is longer than $length um"
    }
    set direction [expr {$ex >= $cx ? 1 : -1}]
    set turn [expr {$ex + $direction * $spare / 2.0}]
    if {$turn < $x_low || $turn > $x_high} {
        set turn [expr {$cx - $direction * $spare / 2.0}]
    }
    if {$turn < $x_low || $turn > $x_high} {
        flow::fail "no room on the spine for a branch of $length um to $end"
    }
    return [list $centre [list $turn $cy] [list $ex $cy] $end]
}

# Points at equal steps along a path, both ends included
proc flow::path_points {path count} {
    set length 0.0
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    set points {}
    for {set k 0} {$k <= $count} {incr k} {
        set distance [expr {$length * $k / $count}]
        foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
            lassign $a x1 y1
            lassign $b x2 y2
            set step [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
            if {$distance <= $step + 1e-6 || $b eq [lindex $path end]} {
                set share [expr {$step > 0 ? min($distance / $step, 1.0) : 0.0}]
                lappend points [list [expr {$x1 + ($x2 - $x1) * $share}] [expr {$y1 + ($y2 - $y1) * $share}]]
                break
            }
            set distance [expr {$distance - $step}]
        }
    }
    return $points
}

# Trunk from the clock port to the centre, and a chain of equal length and
# equal stages from the centre to each branch's end. Returns the nets that
# the tree builder is to grow: {branch net} for each register branch.
proc flow::build_core_clock {port segment} {
    variable clock_buffer
    set block [flow::block]
    set port_net [flow::port_net $port]
    set centre [flow::spine_centre]
    lassign $centre cx cy
    lassign [flow::core] core_x1 core_y1 core_x2 core_y2

    # Trunk
    lassign [flow::pin_location [$block findBTerm $port]] px py
    set trunk [list [list $px $cy] $centre]
    set count [expr {max(1, int(ceil(($cx - $px) / $segment)))}]
    set loads {}
    foreach iterm [$port_net getITerms] {
        lappend loads $iterm
    }
    set net $port_net
    set k 0
    foreach point [flow::path_points $trunk $count] {
        set net [flow::clock_buffer clock_trunk_$k $clock_buffer {*}$point $net $loads]
        incr k
    }
    set centre_net $net
    utl::info FLW 940 [format "Core clock trunk: %d buffers over %.1f um to the centre at %.2f %.2f" \
        $k [expr {$cx - $px}] $cx $cy]

    # Branch ends and their common length
    set branches [flow::clock_loads $centre_net]
    set ends [dict create]
    set length 0.0
    dict for {branch iterms} $branches {
        set end [flow::branch_end $iterms]
        dict set ends $branch $end
        set length [expr {max($length, abs([lindex $end 0] - $cx) + abs([lindex $end 1] - $cy))}]
    }
    set count [expr {max(1, int(ceil($length / $segment)))}]

    # Chains
    set roots {}
    dict for {branch iterms} $branches {
        set path [flow::branch_path $centre [dict get $ends $branch] $length \
            [expr {$core_x1 + 2.0}] [expr {$core_x2 - 2.0}]]
        set net $centre_net
        set k 0
        foreach point [flow::path_points $path $count] {
            set net [flow::clock_buffer clock_${branch}_$k $clock_buffer {*}$point $net $iterms]
            incr k
        }
        if {![string match lane* $branch]} {
            lappend roots $branch [$net getName]
        }
        utl::info FLW 941 [format "Core clock branch %s: %d loads, %d buffers over %.1f um, turning at x %.1f" \
            $branch [llength $iterms] $k $length [lindex $path 1 0]]
    }
    return $roots
}

# Clock gates' output nets below a net
proc flow::gated_clock_nets {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        if {[$iterm isOutputSignal]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found [[$output getNet] getName]
            }
        }
    }
    return $found
}

# Arrival of the clock's rising edge at a pin at one corner, in ps, midway
# between early and late
proc flow::clock_arrival {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) } [$path tag] -> scene] || $scene ne $corner} continue
            if {![string match "*(clock prop)*" [$path tag]]} continue
            lappend times [expr {[$path arrival] * 1e12}]
        }
        $paths finish
    }
    if {[llength $times] == 0} {
        flow::fail "no propagated clock reaches [get_full_name $pin] at $corner"
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# Register clock pins of the core clock by branch (lanes by their clock pin)
proc flow::core_clock_sinks {} {
    set sinks [dict create]
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
        dict lappend sinks [flow::clock_branch [sta::sta_to_db_pin $pin]] $pin
    }
    foreach pin [get_pins -quiet u_lane*/core_clk] {
        dict set sinks [flow::clock_branch [sta::sta_to_db_pin $pin]] [list $pin]
    }
    return $sinks
}

# Arrival of each branch at one corner: the mean over its registers, and for
# a lane its pin plus the lane's own latency
proc flow::branch_arrivals {sinks corner lane_latency} {
    sta::worst_slack_cmd max
    set arrivals [dict create]
    dict for {branch pins} $sinks {
        set sum 0.0
        foreach pin $pins {
            set sum [expr {$sum + [flow::clock_arrival $pin $corner]}]
        }
        set mean [expr {$sum / [llength $pins]}]
        if {[string match lane* $branch]} {
            set mean [expr {$mean + $lane_latency}]
        }
        dict set arrivals $branch $mean
    }
    return $arrivals
}

# Delay buffers at the head of the early branches until every branch arrives
# within half a buffer of the latest, then the first buffer of each such
# stack resized to trim the rest. They sit beside the chain's first buffer,
# in the spine. The delay from a branch's first buffer to its registers is
# measured once, so that each round times only the heads.
proc flow::balance_core_clock {lane_latency} {
    variable clock_pad
    set block [flow::block]
    set centre_net [[[$block findInst clock_trunk_[flow::last_trunk_index]] findITerm Y] getNet]
    set arrivals [flow::branch_arrivals [flow::core_clock_sinks] slow $lane_latency]
    set target [tcl::mathfunc::max {*}[dict values $arrivals]]
    set inside [dict create]
    set heads [dict create]
    set firsts [dict create]
    dict for {branch arrival} $arrivals {
        set head [get_pins clock_${branch}_0/A]
        dict set heads $branch $head
        dict set firsts $branch clock_${branch}_0
        dict set inside $branch [expr {$arrival - [flow::clock_arrival $head slow]}]
    }

    # Whole buffers
    set pads [dict create]
    set step 0.0
    for {set round 0} {$round < 10} {incr round} {
        set arrivals [flow::head_arrivals $heads $inside]
        if {$round > 0} {
            set added 0
            set gained 0.0
            dict for {branch count} $new_pads {
                incr added [expr {abs($count)}]
                set gained [expr {$gained + ([dict get $arrivals $branch] - [dict get $before $branch]) * ($count < 0 ? -1 : 1)}]
            }
            set step [expr {$gained / $added}]
        }
        # Every branch takes one pad first, so that each can be trimmed and
        # the latest sets the target. Long stacks then come in short of it,
        # so that the last rounds close in from below, and a branch past it
        # by half a step loses a pad.
        set new_pads [dict create]
        if {$round == 1} {
            set target [tcl::mathfunc::max {*}[dict values $arrivals]]
        }
        dict for {branch arrival} $arrivals {
            if {$round == 0} {
                dict set new_pads $branch 1
                continue
            }
            set gap [expr {$target - $arrival}]
            if {$gap > 3 * $step} {
                set count [expr {int(floor(0.9 * $gap / $step))}]
            } else {
                set count [expr {int(round($gap / $step))}]
            }
            if {$count < 0 && (![dict exists $pads $branch] || [dict get $pads $branch] == 0)} {
                set count 0
            }
            if {$count != 0} {
                dict set new_pads $branch [expr {max($count, -1)}]
            }
        }
        utl::info FLW 946 [format "Core clock balance, round %d: branches %.1f to %.1f ps at slow against %.1f, %+d delay buffers of %.1f ps" \
            $round [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] \
            $target [tcl::mathop::+ 0 {*}[dict values $new_pads]] $step]
        if {[dict size $new_pads] == 0} break

        # Each new pad goes between the centre net and the branch's first stage
        dict for {branch count} $new_pads {
            if {$count < 0} {
                set name [dict get $firsts $branch]
                set pad [$block findInst $name]
                set next [[$pad findITerm Y] getNet]
                foreach iterm [$next getITerms] {
                    if {![$iterm isOutputSignal]} {
                        $iterm disconnect
                        $iterm connect $centre_net
                        set follower [[$iterm getInst] getName]
                    }
                }
                odb::dbInst_destroy $pad
                odb::dbNet_destroy $next
                dict incr pads $branch -1
                dict set firsts $branch $follower
                continue
            }
            set head [$block findInst clock_${branch}_0]
            lassign [$head getLocation] x y
            for {set k 0} {$k < $count} {incr k} {
                dict incr pads $branch
                set first [$block findInst [dict get $firsts $branch]]
                set name clock_${branch}_pad[dict get $pads $branch]
                flow::clock_buffer $name $clock_pad [flow::um $x] [flow::um $y] $centre_net [list [$first findITerm A]]
                dict set firsts $branch $name
            }
        }
        set before $arrivals
        estimate_parasitics -placement
    }
    if {[dict size $new_pads]} {
        flow::fail "the core clock branches did not balance in $round rounds"
    }

    # Trim: the size of each stack's first pad that comes closest, or of the
    # chain's first buffer where there is no stack. That buffer lies beyond
    # the head, so its branch is timed at the registers.
    set sinks [flow::core_clock_sinks]
    dict for {branch first} $firsts {
        set inst [$block findInst $first]
        set stacked [expr {$first ne "clock_${branch}_0"}]
        if {$stacked} {
            set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f}
        } else {
            set sizes {BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
        }
        set best [[$inst getMaster] getName]
        set best_error Inf
        foreach size $sizes {
            $inst swapMaster [flow::master ${size}_ASAP7_75t_L]
            if {$stacked} {
                set arrival [dict get [flow::head_arrivals [dict create $branch [dict get $heads $branch]] $inside] $branch]
            } else {
                set arrival [dict get [flow::branch_arrivals [dict create $branch [dict get $sinks $branch]] slow $lane_latency] $branch]
            }
            set error [expr {abs($target - $arrival)}]
            if {$error < $best_error} {
                set best ${size}_ASAP7_75t_L
                set best_error $error
            }
        }
        $inst swapMaster [flow::master $best]
        set count [expr {[dict exists $pads $branch] ? [dict get $pads $branch] : 0}]
        utl::info FLW 943 [format "Core clock branch %s: %d delay buffers, %s first, %.1f ps from %.1f" \
            $branch $count $best $best_error $target]
    }
    return $pads
}

# Arrival of each branch at slow, from its head and the delay beyond it
proc flow::head_arrivals {heads inside} {
    sta::worst_slack_cmd max
    set arrivals [dict create]
    dict for {branch head} $heads {
        dict set arrivals $branch [expr {[flow::clock_arrival $head slow] + [dict get $inside $branch]}]
    }
    return $arrivals
}

proc flow::last_trunk_index {} {
    set block [flow::block]
    set k 0
    while {[$block findInst clock_trunk_[expr {$k + 1}]] ne "NULL"} {
        incr k
    }
    if {[$block findInst clock_trunk_0] eq "NULL"} {
        flow::fail "the core clock has no trunk"
    }
    return $k
}

# Arrivals by corner: each lane's pin, each branch's registers, and the top's
# registers on port paths against their mean
proc flow::report_core_clock {file lane_latency} {
    set sinks [flow::core_clock_sinks]
    set ports [flow::port_registers]
    utl::teeFileBegin $file
    utl::report "Core clock arrivals, rising edge, midway between early and late (ps)"
    utl::report [format "lane latency from %s: slow %.1f, fast %.1f" [dict get $lane_latency source] \
        [dict get $lane_latency slow] [dict get $lane_latency fast]]
    utl::report ""
    utl::report [format "%-30s %10s %10s %10s %10s" branch "slow" "fast" "slow+lane" "fast+lane"]
    sta::worst_slack_cmd max
    set means [dict create]
    foreach corner {slow fast} {
        set sum 0.0
        foreach pin $ports {
            set sum [expr {$sum + [flow::clock_arrival $pin $corner]}]
        }
        dict set means $corner [expr {[llength $ports] ? $sum / [llength $ports] : 0.0}]
    }
    foreach branch [lsort [dict keys $sinks]] {
        set pins [dict get $sinks $branch]
        if {[string match lane* $branch]} {
            set pin [lindex $pins 0]
            set slow [flow::clock_arrival $pin slow]
            set fast [flow::clock_arrival $pin fast]
            utl::report [format "%-30s %10.1f %10.1f %10.1f %10.1f" [get_full_name $pin] $slow $fast \
                [expr {$slow + [dict get $lane_latency slow]}] [expr {$fast + [dict get $lane_latency fast]}]]
            continue
        }
        foreach corner {slow fast} {
            set low Inf
            set high -Inf
            set sum 0.0
            foreach pin $pins {
                set arrival [flow::clock_arrival $pin $corner]
                set low [expr {min($low, $arrival)}]
                set high [expr {max($high, $arrival)}]
                set sum [expr {$sum + $arrival}]
            }
            dict set spread $corner [list $low [expr {$sum / [llength $pins]}] $high]
        }
        utl::report [format "%-30s %10.1f %10.1f   (%d registers; slow %.1f to %.1f, fast %.1f to %.1f)" \
            "$branch registers, mean" [lindex [dict get $spread slow] 1] [lindex [dict get $spread fast] 1] \
            [llength $pins] [lindex [dict get $spread slow] 0] [lindex [dict get $spread slow] 2] \
            [lindex [dict get $spread fast] 0] [lindex [dict get $spread fast] 2]]
    }
    utl::report ""
    utl::report "Top registers on port paths: [llength $ports]"
    foreach corner {slow fast} {
        set low Inf
        set high -Inf
        foreach pin $ports {
            set arrival [expr {[flow::clock_arrival $pin $corner] - [dict get $means $corner]}]
            set low [expr {min($low, $arrival)}]
            set high [expr {max($high, $arrival)}]
        }
        set lanes_low Inf
        set lanes_high -Inf
        foreach pin [get_pins u_lane*/core_clk] {
            set arrival [expr {[flow::clock_arrival $pin $corner] + [dict get $lane_latency $corner] \
                - [dict get $means $corner]}]
            set lanes_low [expr {min($lanes_low, $arrival)}]
            set lanes_high [expr {max($lanes_high, $arrival)}]
        }
        utl::report [format "%-6s mean %7.1f, registers %+6.1f to %+6.1f, lanes with their latency %+6.1f to %+6.1f" \
            $corner [dict get $means $corner] $low $high $lanes_low $lanes_high]
    }
    utl::teeFileEnd
}

# Core clock registers of the top that a port reaches or that reach a port,
# through logic only. Clocks, resets and test controls are left out.
proc flow::port_registers {} {
    set inputs {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in {core_clk fab_clk core_rst_n fab_rst_n scan_en test_mode}} continue
        lappend inputs $port
    }
    set found [dict create]
    foreach pin [concat [get_fanout -from $inputs -endpoints_only] \
                        [get_fanin -to [all_outputs] -startpoints_only]] {
        set name [get_full_name $pin]
        if {[string first / $name] < 0} continue
        dict set found [string range $name 0 [expr {[string last / $name] - 1}]] 1
    }
    set registers {}
    foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
        set name [get_full_name $pin]
        if {[dict exists $found [string range $name 0 [expr {[string last / $name] - 1}]]]} {
            lappend registers $pin
        }
    }
    return $registers
}

# Lane clock latency by corner, in ps: CLOCK_LANE_LATENCY (slow and fast) when
# given, else the mean insertion of the lane's port registers after its clock
# pin, from the lane's clock report (LANE_CLOCK_FIGURES). That is the figure
# that scripts/clock_report.tcl adds to each lane pin when it measures the
# top's port registers. The views' clock tree paths are not used: the middle
# of their shortest and longest path fell 40.5 ps short of it at SS on run
# 41's lane (296.1 against 336.6 ps).
proc flow::lane_latencies {} {
    if {[info exists ::env(CLOCK_LANE_LATENCY)] && [string trim $::env(CLOCK_LANE_LATENCY)] ne ""} {
        set given $::env(CLOCK_LANE_LATENCY)
        if {[llength $given] != 2 || ![string is double -strict [lindex $given 0]] ||
            ![string is double -strict [lindex $given 1]]} {
            flow::fail "CLOCK_LANE_LATENCY must be two numbers in ps, slow and fast: $given"
        }
        set latency [dict create slow [lindex $given 0] fast [lindex $given 1] source "CLOCK_LANE_LATENCY"]
    } else {
        set latency [dict create source "the lane's clock report"]
        foreach corner {slow fast} {
            set file [file join $::env(LANE_CLOCK_FIGURES) store_lane_$corner.figures]
            if {![file isfile $file]} {
                flow::fail "no lane clock figures $file (make lane-views)"
            }
            set channel [open $file]
            set figures [read $channel]
            close $channel
            if {[catch {dict get $figures insertion_mean} value] || ![string is double -strict $value]} {
                flow::fail "$file gives no insertion_mean"
            }
            dict set latency $corner $value
        }
    }
    utl::info FLW 944 [format "Lane clock latency from %s: slow %.1f ps, fast %.1f ps" \
        [dict get $latency source] [dict get $latency slow] [dict get $latency fast]]
    return $latency
}

# Leaf nets of the register branches that span more than max_span um, from
# their driver to their farthest register, split into groups of registers
# that each span at most max_span um, each group behind a buffer of its own
# at its centre. Run 17 measured the registers alone and so left two leaves
# of spine 3 whose registers lie within 40 um of each other but 80 um from
# their driver on M2 and M3 (229.4 ps of slew at TT, runs/r17). The
# global router keeps its clock layers (M6 and M7 from run 23, M4 and up
# before) for clock nets that drive tree cells only; a net that reaches a
# register's clock pin is routed as a signal, mostly on M2 and M3 (36 to 46
# ohm per um). The trackers' leaves,
# whose registers spread along the spine, ran up to 153 um there and gave
# 287 ps of slew at TT at their registers (runs/r16). After the split each
# leaf spans at most max_span um, and the net above it drives buffers only,
# so it takes the clock layers. A clock gate's clock pin counts as a load,
# as a register's does.
namespace eval flow {
    variable split_count 0
}

proc flow::is_clock_tree_cell {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[regexp {^(BUF|INV|ICG|HB|CKINV)} $master] || [[$inst getMaster] isBlock]}]
}

proc flow::split_long_leaves {max_span} {
    variable clock_buffer
    variable split_count
    set block [flow::block]
    set nets_split 0
    set buffers 0
    set longest 0.0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set entries {}
        set driver {}
        set skip 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [flow::iterm_xy $iterm]
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                set skip 1
                break
            }
            # A clock gate's clock pin is a load like a register's: on run
            # 19's routed top the trackers' gates hung on the spine
            # branches' nets far from their drivers, with up to 134.8 ps of
            # slew at TT at their clock pins (runs/r19)
            if {[flow::is_clock_tree_cell $inst] && !([regexp {^ICG} [[$inst getMaster] getName]]
                    && [[$iterm getMTerm] getName] eq "CLK")} continue
            lappend entries [list $iterm {*}[flow::iterm_xy $iterm]]
        }
        if {$skip || [llength $entries] == 0} continue
        # The span counts the driver: a leaf whose registers lie close
        # together but far from its driver is as long as one spread out
        set points [lmap entry $entries {lrange $entry 1 2}]
        if {[llength $driver] == 2} {
            lappend points $driver
        }
        if {[llength $points] < 2} continue
        set span [flow::points_hpwl $points]
        if {$span <= $max_span} continue
        set longest [expr {max($longest, $span)}]
        foreach group [flow::bisect_loads $entries $max_span] {
            set x 0.0
            set y 0.0
            foreach entry $group {
                set x [expr {$x + [lindex $entry 1]}]
                set y [expr {$y + [lindex $entry 2]}]
            }
            set x [flow::um [expr {$x / [llength $group]}]]
            set y [flow::um [expr {$y / [llength $group]}]]
            flow::clock_buffer clock_leaf_split_$split_count $clock_buffer $x $y $net \
                [lmap entry $group {lindex $entry 0}]
            incr split_count
            incr buffers
        }
        incr nets_split
    }
    utl::info FLW 963 [format "Clock leaves: %d nets over %.0f um (longest %.1f um) split behind %d buffers" \
        $nets_split $max_span $longest $buffers]
    return $buffers
}

# The nets above the split leaves drive buffers only, but the split leaves
# them as long as the leaf was: on run 32's tree the net above spine 2's
# first leaf ran from its BUFx24 to four split buffers up to 155 um away
# (307 um of wire, 43 um of it on M2 at the pins), and the split buffers'
# inputs read up to 125.7 ps of slew at TT in the final database, against
# 60 ps; 12 of the 22 pins over 60 ps at TT were split buffers' inputs (runs/r30).
# Each load of such a net farther than max_distance um from its driver
# (Manhattan) gets a repeater half-way; loads within group_span um of each
# other share one, half-way to their centre. The balance that follows pads
# the other leaves to the repeated ones. Returns the count of repeaters.
namespace eval flow {
    variable repeat_count 0
}

proc flow::repeat_far_split_loads {max_distance group_span} {
    variable clock_buffer
    variable repeat_count
    set block [flow::block]
    set nets {}
    foreach inst [$block getInsts] {
        if {[string match clock_leaf_split_* [$inst getName]]} {
            lappend nets [[$inst findITerm A] getNet]
        }
    }
    set added 0
    set nets_repeated 0
    set farthest 0.0
    foreach net [lsort -unique $nets] {
        set driver {}
        set far {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [flow::iterm_xy $iterm]
            }
        }
        if {[llength $driver] != 2} continue
        lassign $driver dx dy
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [flow::iterm_xy $iterm] x y
            set distance [flow::um [expr {abs($x - $dx) + abs($y - $dy)}]]
            if {$distance > $max_distance} {
                lappend far [list $iterm $x $y]
                set farthest [expr {max($farthest, $distance)}]
            }
        }
        if {[llength $far] == 0} continue
        foreach group [flow::bisect_loads $far $group_span] {
            set x 0.0
            set y 0.0
            foreach entry $group {
                set x [expr {$x + [lindex $entry 1]}]
                set y [expr {$y + [lindex $entry 2]}]
            }
            set x [flow::um [expr {($x / [llength $group] + $dx) / 2.0}]]
            set y [flow::um [expr {($y / [llength $group] + $dy) / 2.0}]]
            flow::clock_buffer clock_leaf_repeat_$repeat_count $clock_buffer $x $y $net \
                [lmap entry $group {lindex $entry 0}]
            incr repeat_count
            incr added
        }
        incr nets_repeated
    }
    utl::info FLW 990 [format "Clock leaves: %d repeaters on %d nets above split leaves, for loads over %.0f um from their driver (farthest %.1f um)" \
        $added $nets_repeated $max_distance $farthest]
    return $added
}

namespace eval flow {
    variable leaf_pad_count 0
    variable stage_count 0
}

# Registers of a spine branch behind the trackers' clock gates arrive after
# a gate and two levels of the gated net's own tree; those on the branch's
# ungated leaves arrive straight from the branch. On run 17's routed top the
# ungated leaves' registers arrived at 884 to 911 ps at SS and the gated
# ones at up to 1054 ps, so the trackers' port registers (report_bytes,
# ungated) lay up to 61 ps before the port registers' mean, past the port
# skew limit, which the branch's trim cannot reach (runs/r17, r19). Each
# leaf whose registers arrive more than max_error ps before the branch's
# median register takes delay buffers ahead of its driver until it comes
# within half a buffer of that median; a leaf below another leaf (a split)
# moves with its parent and takes none of its own. On run 19 the gated
# leaves arrived after the median: 103 buffers went ahead of 56 drivers,
# none behind a clock gate. Returns the count of buffers added.
proc flow::balance_spine_leaves {max_error} {
    set added 0
    dict for {branch pins} [flow::core_clock_sinks] {
        if {![string match spine* $branch]} continue
        lassign [flow::clock_leaves $pins] groups drivers
        sta::worst_slack_cmd max
        set arrivals {}
        foreach pin $pins {
            lappend arrivals [flow::clock_arrival $pin slow]
        }
        set sorted [lsort -real $arrivals]
        set target [lindex $sorted [expr {[llength $sorted] / 2}]]
        set branch_pads [flow::pad_early_leaves $groups $drivers $target $max_error]
        utl::info FLW 964 [format "Clock leaves of %s: %d of %d leaves with a driver of their own, %d delay buffers toward %.1f ps at slow" \
            $branch [dict size $drivers] [dict size $groups] $branch_pads $target]
        incr added $branch_pads
    }
    return $added
}

# Register clock pins by the net at their clock pin, and the driver of each
# such leaf whose input net carries no registers of its own. Clock gates are
# not registers here. Returns {groups drivers}.
proc flow::clock_leaves {pins} {
    set block [flow::block]
    set groups [dict create]
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {[regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} continue
        dict lappend groups [[$iterm getNet] getName] $pin
    }
    set drivers [dict create]
    dict for {net_name group} $groups {
        set net [$block findNet $net_name]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
        set input [[$driver findITerm A] getNet]
        if {$input eq "NULL" || [dict exists $groups [$input getName]]} continue
        dict set drivers $net_name $driver
    }
    return [list $groups $drivers]
}

# Delay buffers ahead of each leaf driver whose registers arrive more than
# max_error ps before the target at slow, round by round. Returns the count.
proc flow::pad_early_leaves {groups drivers target max_error} {
    variable clock_pad
    variable leaf_pad_count
    set added 0
    for {set round 0} {$round < 4} {incr round} {
        sta::worst_slack_cmd max
        set changes 0
        dict for {net_name driver} $drivers {
            set sum 0.0
            set group [dict get $groups $net_name]
            foreach pin $group {
                set sum [expr {$sum + [flow::clock_arrival $pin slow]}]
            }
            set gap [expr {$target - $sum / [llength $group]}]
            if {$gap <= $max_error} continue
            # A pad of the flow's delay buffer takes some 24 ps at SS
            # (the branch balance's step on run 18); the rounds correct it
            set count [expr {max(1, int(round($gap / 24.0)))}]
            lassign [$driver getLocation] x y
            for {set k 0} {$k < $count} {incr k} {
                set input [[$driver findITerm A] getNet]
                set name clock_leaf_pad_$leaf_pad_count
                incr leaf_pad_count
                flow::clock_buffer $name $clock_pad [flow::um $x] [flow::um $y] $input \
                    [list [$driver findITerm A]]
                incr added
                incr changes
            }
        }
        if {$changes == 0} break
        estimate_parasitics -placement
    }
    return $added
}

# fab_clk clocks two clusters of registers 370 um apart, the bus registers
# at the west edge and the crossings east of them, and the tree builder's
# H-tree over them left leaf-level buffers up to 130 um from their
# registers. Its wire buffers, the leaf split and the repeaters then gave
# some leaves up to three stages more than others: on run 38's routed top
# the bus registers arrived in four groups from 224 to 297 ps at SS, 40.1 ps
# from their mean. Each leaf of the clock that arrives more than max_error ps
# before its latest leaf takes delay buffers ahead of its driver. Returns the
# count of buffers added.
proc flow::balance_clock_leaves {clock max_error} {
    set pins [all_registers -clock [get_clocks $clock] -clock_pins]
    lassign [flow::clock_leaves $pins] groups drivers
    sta::worst_slack_cmd max
    set earliest Inf
    set latest -Inf
    dict for {net_name group} $groups {
        set sum 0.0
        foreach pin $group {
            set sum [expr {$sum + [flow::clock_arrival $pin slow]}]
        }
        set earliest [expr {min($earliest, $sum / [llength $group])}]
        set latest [expr {max($latest, $sum / [llength $group])}]
    }
    set added [flow::pad_early_leaves $groups $drivers $latest $max_error]
    utl::info FLW 995 [format "Clock leaves of %s: %d of %d leaves with a driver of their own at %.1f to %.1f ps at slow, %d delay buffers toward the latest" \
        $clock [dict size $drivers] [dict size $groups] $earliest $latest $added]
    return $added
}

# Nets of the built tree that drive clock buffers alone and stay over the
# slew target with a driver of the largest size. On run 38 a BUFx24 of the
# tree builder drove two leaf buffers of spine 3's clock gates, 200 um apart
# across a box 60 um high, and the far one's input read 127.2 ps at TT in
# the final database, against 60. The loads of such a net are halved by
# place until each group spans at most group_span um, and each group gets a
# buffer half-way between the driver and its centre, so that every load
# gains the same stage and the leaves below keep their balance. The core
# clock's trunk and chains are left alone; their balance follows. Returns
# the count of buffers.
proc flow::split_slow_tree_nets {target_ps group_span} {
    variable clock_buffer
    variable stage_count
    set block [flow::block]
    estimate_parasitics -placement
    set added 0
    set nets_split 0
    set worst 0.0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver NULL
        set entries {}
        set slew 0.0
        set buffers_only 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || ![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
                set buffers_only 0
                break
            }
            set pin [sta::find_pin [$iterm getName]]
            if {$pin ne "NULL"} {
                set slew [expr {max($slew, [get_property $pin slew_max])}]
            }
            lappend entries [list $iterm {*}[flow::iterm_xy $iterm]]
        }
        if {!$buffers_only || $driver eq "NULL" || [llength $entries] == 0 || $slew <= $target_ps} continue
        set driver_name [[$driver getInst] getName]
        if {[regexp {^clock_(trunk|lane|retime|spine)} $driver_name]} continue
        if {[flow::next_clock_size [[[$driver getInst] getMaster] getName]] ne ""} continue
        set worst [expr {max($worst, $slew)}]
        set points [lmap entry $entries {lrange $entry 1 2}]
        set span [expr {min($group_span, [flow::points_hpwl $points] / 2.0)}]
        lassign [flow::iterm_xy $driver] dx dy
        foreach group [flow::bisect_loads $entries $span] {
            set x 0.0
            set y 0.0
            foreach entry $group {
                set x [expr {$x + [lindex $entry 1]}]
                set y [expr {$y + [lindex $entry 2]}]
            }
            set x [flow::um [expr {($x / [llength $group] + $dx) / 2.0}]]
            set y [flow::um [expr {($y / [llength $group] + $dy) / 2.0}]]
            flow::clock_buffer clock_stage_$stage_count $clock_buffer $x $y $net \
                [lmap entry $group {lindex $entry 0}] clock_stage_net_$stage_count
            incr stage_count
            incr added
        }
        incr nets_split
    }
    utl::info FLW 996 [format "Clock tree nets over %.1f ps at slow with the largest driver (worst %.1f ps): %d split behind %d buffers" \
        $target_ps $worst $nets_split $added]
    return $added
}
