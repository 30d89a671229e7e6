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
