# Clock tree helpers shared by both levels.
#
# The tree builder puts macros (staging SRAMs, hardened lanes) on a macro tree
# of their own, balanced apart from the registers. The SRAMs' clock pins are
# therefore taken off the clock net before the tree is built and each is hung
# on the nearest leaf net of the register tree afterwards, so that a macro is
# clocked with the registers around it.

namespace eval flow {
    variable detached_clocks {}
}

# Clock pins of the instances of one master: {inst_name pin_name net_name}
proc flow::macro_clock_pins {master_name} {
    set found {}
    foreach inst [flow::instances_of $master_name] {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "CLOCK" && ![string match -nocase *clk* [$mterm getName]]} continue
            if {[$mterm getIoType] ne "INPUT"} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            lappend found [list [$inst getName] [$mterm getName] [$net getName]]
        }
    }
    return $found
}

# Before the tree: take the clock pins of the master's instances off their net
proc flow::detach_macro_clocks {master_name} {
    variable detached_clocks
    set block [flow::block]
    foreach entry [flow::macro_clock_pins $master_name] {
        lassign $entry inst_name pin_name net_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        $iterm disconnect
        lappend detached_clocks $entry
    }
    utl::info FLW 960 "[llength $detached_clocks] clock pins of $master_name taken off the tree"
}

# Location of an instance pin in dbu, {x y}
proc flow::iterm_xy {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Whether a clock net reaches back to a block port through buffers alone. A
# net behind a clock gate must not clock a macro.
proc flow::ungated_clock_net {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}

# Leaf nets of the built register tree: nets driven by a clock buffer, on no
# clock gate's branch, that reach at least one register's clock pin.
# {net driver_x driver_y}
proc flow::leaf_clock_nets {} {
    set found {}
    foreach net [[flow::block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set sinks 0
        foreach iterm [$net getITerms] {
            set mterm [$iterm getMTerm]
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$mterm getSigType] eq "CLOCK"} {
                set master [[$iterm getInst] getMaster]
                if {![$master isBlock] && ![string match ICG* [$master getName]]} {
                    incr sinks
                }
            }
        }
        if {$driver eq "" || $sinks == 0} continue
        if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        if {![flow::ungated_clock_net $net]} continue
        lassign [flow::iterm_xy $driver] x y
        lappend found [list $net $x $y]
    }
    return $found
}

# After the tree: each detached pin joins the nearest leaf net
proc flow::attach_macro_clocks {} {
    variable detached_clocks
    set block [flow::block]
    set leaves [flow::leaf_clock_nets]
    if {[llength $leaves] == 0} {
        flow::fail "no leaf clock nets to hang the macros' clock pins on"
    }
    foreach entry $detached_clocks {
        lassign $entry inst_name pin_name net_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        lassign [flow::iterm_xy $iterm] px py
        set best ""
        set best_distance 0
        foreach leaf $leaves {
            lassign $leaf net x y
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        $iterm connect $best
        utl::info FLW 961 "$inst_name/$pin_name on [$best getName], [format %.1f [flow::um $best_distance]] um from its driver"
    }
    set detached_clocks {}
}

# Constraints on the built tree, with the flow's free test controls
proc flow::read_built_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(CONSTRAINTS_SDC)
    unset_case_analysis [get_ports {scan_en test_mode}]
}

# Clock drivers one size up, round by round, while a pin they drive sees more
# than target_ps of slew at the slow corner. The tree builder sizes its
# buffers on its own wire estimate, and on the routed lane one leaf buffer's
# input came to 95.5 ps at TT (runs/r10) where the tree had been built at
# about 62 ps at SS. Clock gates count too, since an ICGx1 drives a whole
# gated tree.
namespace eval flow {
    variable clock_driver_sizes {
        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
        {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
    }
}

proc flow::next_clock_size {master_name} {
    variable clock_driver_sizes
    foreach ladder $clock_driver_sizes {
        set at [lsearch -exact $ladder $master_name]
        if {$at >= 0 && $at < [llength $ladder] - 1} {
            return [lindex $ladder [expr {$at + 1}]]
        }
    }
    return ""
}

proc flow::strengthen_clock_drivers {target_ps {rounds 4}} {
    set block [flow::block]
    set total 0
    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics -placement
        set resized 0
        set worst 0.0
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} continue
            set driver ""
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } else {
                    lappend loads $iterm
                }
            }
            if {$driver eq "" || [llength $loads] == 0} continue
            set slew 0.0
            foreach iterm $loads {
                set pin [sta::find_pin [$iterm getName]]
                if {$pin eq "NULL"} continue
                set slew [expr {max($slew, [get_property $pin slew_max])}]
            }
            set worst [expr {max($worst, $slew)}]
            if {$slew <= $target_ps} continue
            set bigger [flow::next_clock_size [[$driver getMaster] getName]]
            if {$bigger eq ""} continue
            $driver swapMaster [flow::master $bigger]
            incr resized
        }
        utl::info FLW 962 [format "Clock drivers, round %d: worst slew %.1f ps at slow against %.1f, %d drivers one size up" \
            $round $worst $target_ps $resized]
        incr total $resized
        if {$resized == 0} break
    }
    return $total
}

# A buffer at x y (um) between a net and some of its loads. Its output net
# takes the buffer's name unless net_name is given. Returns the output net.
proc flow::clock_buffer {name master x y input loads {net_name ""}} {
    set inst [flow::new_cell $master $name $x $y]
    if {$net_name eq ""} {
        set net_name $name
    }
    set net [odb::dbNet_create [flow::block] $net_name]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    flow::connect $inst A $input
    flow::connect $inst Y $net
    return $net
}

# Half perimeter of a list of {x y} points, in um
proc flow::points_hpwl {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    return [expr {[flow::um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]}]
}

# Groups of {iterm x y} entries that each span at most max_span um: halves at
# the median along the longer side, until a group fits or holds one entry
proc flow::bisect_loads {entries max_span} {
    set points [lmap entry $entries {lrange $entry 1 2}]
    if {[llength $entries] <= 1 || [flow::points_hpwl $points] <= $max_span} {
        return [list $entries]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $entries]
    set half [expr {[llength $sorted] / 2}]
    return [concat [flow::bisect_loads [lrange $sorted 0 [expr {$half - 1}]] $max_span] \
                   [flow::bisect_loads [lrange $sorted $half end] $max_span]]
}

# Driver and loads of a clock net: {driver_iterm {{iterm x y} ...} slew_ps}
proc flow::clock_net_loads {net} {
    set driver NULL
    set entries {}
    set slew 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            continue
        }
        set pin [sta::find_pin [$iterm getName]]
        if {$pin ne "NULL"} {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
        lappend entries [list $iterm {*}[flow::iterm_xy $iterm]]
    }
    return [list $driver $entries $slew]
}

# One buffer for each group of a net's loads, half-way between the driver on
# the net and the group's centre
namespace eval flow {
    variable slow_split_count 0
}

proc flow::buffer_load_groups {net driver groups master_name} {
    variable slow_split_count
    lassign [flow::iterm_xy $driver] dx dy
    foreach group $groups {
        set x 0.0
        set y 0.0
        foreach entry $group {
            set x [expr {$x + [lindex $entry 1]}]
            set y [expr {$y + [lindex $entry 2]}]
        }
        set x [flow::um [expr {($x / [llength $group] + $dx) / 2.0}]]
        set y [flow::um [expr {($y / [llength $group] + $dy) / 2.0}]]
        # A net named like its buffer is a wire and a cell of one name
        # in the netlist, which Yosys refuses
        flow::clock_buffer clkbuf_split_$slow_split_count $master_name $x $y $net \
            [lmap entry $group {lindex $entry 0}] clknet_split_$slow_split_count
        incr slow_split_count
    }
    return [llength $groups]
}

# The clock net that drives a clock net's driver, or NULL at a port
proc flow::clock_parent {net} {
    if {[llength [$net getBTerms]]} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        foreach name {A CLK} {
            set input [$inst findITerm $name]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                return [$input getNet]
            }
        }
    }
    return NULL
}

# Clock nets that a driver of the largest size still leaves over the slew
# target. On run 36's lane a BUFx24 of the tree's fifth level drove 13 leaf
# buffers up to 78 um away, and their inputs read 89.6 ps at TT on the routed
# lane, against 60. The loads of such a net are halved by place until each
# group spans at most group_span um, and each group gets a buffer half-way
# between the driver and the group's centre.
#
# A buffer on some branches alone left their registers a stage later than the
# others: on run 36's lane the port registers behind one read 26 ps later at
# SS, and spread 51.6 ps in all. So every branch that leaves the path from the
# port to a split net, and holds no split net itself, gets a buffer of
# pad_master at its first pin. A split buffer that is still slow in a later
# round gives its loads back to its input net, which groups them again at half
# the span, so the stage count stays the same. Returns the count of buffers
# added.
proc flow::split_slow_clock_nets {target_ps group_span master_name pad_master_name} {
    set block [flow::block]
    estimate_parasitics -placement

    # Slow nets with the largest driver
    set slow {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        lassign [flow::clock_net_loads $net] driver entries slew
        if {$driver eq "NULL" || $slew <= $target_ps || [llength $entries] < 2} continue
        if {[flow::next_clock_size [[[$driver getInst] getMaster] getName]] ne ""} continue
        lappend slow $net
    }

    set added 0
    set regrouped 0
    set split {}
    foreach net $slow {
        lassign [flow::clock_net_loads $net] driver entries slew
        set inst [$driver getInst]
        set points [lmap entry $entries {lrange $entry 1 2}]

        # A new stage on a slow net
        if {![string match clkbuf_split_* [$inst getName]]} {
            set span [expr {min($group_span, [flow::points_hpwl $points] / 2.0)}]
            incr added [flow::buffer_load_groups $net $driver [flow::bisect_loads $entries $span] $master_name]
            lappend split $net
            continue
        }

        # A slow split buffer's loads grouped again on its input net
        set input [[$inst findITerm A] getNet]
        lassign [flow::clock_net_loads $input] parent
        set span [expr {min($group_span, [flow::points_hpwl $points]) / 2.0}]
        foreach entry $entries {
            [lindex $entry 0] disconnect
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set groups [flow::bisect_loads $entries $span]
        foreach group $groups {
            foreach entry $group {
                [lindex $entry 0] connect $input
            }
        }
        incr added [expr {[flow::buffer_load_groups $input $parent $groups $master_name] - 1}]
        incr regrouped
    }

    # Nets on the paths from the port to the split nets
    set on_path [dict create]
    foreach net $split {
        set at [flow::clock_parent $net]
        while {$at ne "NULL" && ![dict exists $on_path [$at getName]]} {
            dict set on_path [$at getName] $at
            set at [flow::clock_parent $at]
        }
    }
    set split_names [lmap net $split {$net getName}]

    # A buffer at each pin that leaves those paths
    set pads 0
    dict for {name net} $on_path {
        if {$name in $split_names} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set output ""
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                    set output [[$pin getNet] getName]
                }
            }
            if {$output ne "" && ([dict exists $on_path $output] || $output in $split_names)} continue
            lassign [flow::iterm_xy $iterm] x y
            flow::clock_buffer clkbuf_split_$flow::slow_split_count $pad_master_name [flow::um $x] [flow::um $y] \
                $net [list $iterm] clknet_split_$flow::slow_split_count
            incr flow::slow_split_count
            incr pads
        }
    }
    utl::info FLW 992 [format "Clock nets over %.1f ps with the largest driver: %d split behind %d buffers, %d regrouped, %d branches beside them padded" \
        $target_ps [llength $split] $added $regrouped $pads]
    return [expr {$added + $pads}]
}
