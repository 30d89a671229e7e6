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
