# Mux-D scan: swap flops for their scan twins, stitch chains by location

namespace eval flow {
    variable scan_strip 5.4
    variable scan_buffer BUFx2_ASAP7_75t_L
    variable scan_gate AND2x2_ASAP7_75t_L
}

proc flow::net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    return $net
}

proc flow::connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        flow::fail "[[$inst getMaster] getName] has no pin $pin"
    }
    $iterm connect $net
}

proc flow::port_net {name} {
    set bterm [[flow::block] findBTerm $name]
    if {$bterm eq "NULL"} {
        flow::fail "port $name not found"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [flow::block] $name]
        $bterm connect $net
    }
    return $net
}

# Replace every DFFHQN by the SDFH of the same size and flavour. SDFH has the
# same inverted output, so the function is unchanged while SE is low. Flops
# with an asynchronous reset have no scan twin and stay as they are.
proc flow::scan_swap {enable_port} {
    set block [flow::block]
    set enable [flow::port_net $enable_port]
    set count 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> size flavour]} continue
        set twin [flow::master SDFHx${size}_ASAP7_75t_$flavour]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [flow::net_of [$inst findITerm $pin]]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne ""} {
                flow::connect $scan $pin $net
            }
        }
        flow::connect $scan SE $enable
        incr count
    }
    utl::info FLW 910 "Scan swap: $count flops replaced by scan flops."
    return $count
}

# The clock port that reaches a clock pin, through buffers, inverters and
# clock gates
proc flow::clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [flow::net_of $iterm]
        if {$net eq ""} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc flow::scan_flops {clock} {
    set found {}
    foreach inst [[flow::block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[flow::clock_port [$inst findITerm CLK]] eq $clock} {
            lappend found $inst
        }
    }
    return $found
}

# Order for one chain: out to the east along the lower half of its flops and
# back to the west along the upper half, so that both ends lie near the west
# edge, where the scan ports are. Each half runs through columns of
# scan_strip width, up one column and down the next.
proc flow::chain_order {insts} {
    variable scan_strip
    set by_height [lsort -integer -index 1 [lmap inst $insts {
        list $inst [lindex [$inst getLocation] 1]
    }]]
    set half [expr {[llength $by_height] / 2}]
    set ordered {}
    foreach part [list [lrange $by_height 0 [expr {$half - 1}]] [lrange $by_height $half end]] \
            direction {1 -1} {
        set keyed {}
        foreach item $part {
            set inst [lindex $item 0]
            lassign [$inst getLocation] x y
            set column [expr {$direction * int(floor([flow::um $x] / $scan_strip))}]
            set along [expr {$column % 2 ? -$y : $y}]
            lappend keyed [list $column $along $inst]
        }
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend ordered [lindex $item 2]
        }
    }
    return $ordered
}

# A chain must not end on the first stage of a synchroniser: move such a flop
# back past the last ordinary one.
proc flow::fix_chain_end {chain pattern} {
    set last [expr {[llength $chain] - 1}]
    for {set i $last} {$i >= 0} {incr i -1} {
        if {![regexp $pattern [[lindex $chain $i] getName]]} break
    }
    if {$i < 0} {
        flow::fail "chain holds only synchroniser stages"
    }
    if {$i == $last} {
        return $chain
    }
    set ordinary [lindex $chain $i]
    return [concat [lreplace $chain $i $i] [list $ordinary]]
}

# The flop that a synchroniser's first stage drives: the D load of its
# output, through at most three buffers or inverters
proc flow::stage_two {flop} {
    set net ""
    foreach pin {QN Q} {
        set iterm [$flop findITerm $pin]
        if {$iterm ne "NULL"} {
            set net [flow::net_of $iterm]
            if {$net ne ""} break
        }
    }
    for {set hop 0} {$net ne "" && $hop < 4} {incr hop} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {$inst eq $flop} continue
            if {[[$iterm getMTerm] getName] eq "D"} {
                return $inst
            }
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && $next eq ""} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        set next [flow::net_of $out]
                    }
                }
            }
        }
        set net $next
    }
    return ""
}

# A chain may leave a synchroniser's first stage only into the stage that
# it drives: move each first stage to just ahead of its second, in whichever
# chain of the clock that one lies. CHAINS is a list of member lists.
proc flow::pair_stages {chains pattern} {
    foreach chain $chains {
        foreach flop $chain {
            if {[regexp $pattern [$flop getName]]} {
                set two [flow::stage_two $flop]
                if {$two eq ""} {
                    flow::fail "no second stage found for [$flop getName]"
                }
                lappend pairs $flop $two
            }
        }
    }
    if {![info exists pairs]} {
        return $chains
    }
    foreach {one two} $pairs {
        set chains [lmap chain $chains {
            set at [lsearch -exact $chain $one]
            expr {$at < 0 ? $chain : [lreplace $chain $at $at]}
        }]
        set placed 0
        set chains [lmap chain $chains {
            set at [lsearch -exact $chain $two]
            if {$at >= 0} {
                set chain [linsert $chain $at $one]
                set placed 1
            }
            set chain
        }]
        if {!$placed} {
            flow::fail "second stage [$two getName] of [$one getName] is on no chain of its clock"
        }
        utl::info FLW 912 "Scan: [$one getName] goes just ahead of [$two getName]."
    }
    return $chains
}

proc flow::new_cell {master_name name x y} {
    set inst [odb::dbInst_create [flow::block] [flow::master $master_name] $name]
    $inst setLocation [flow::dbu $x] [flow::dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc flow::pin_location {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lassign [flow::core] cx1 cy1 cx2 cy2
    set x [flow::um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [flow::um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set x [expr {min(max($x, $cx1 + 1.0), $cx2 - 2.0)}]
    set y [expr {min(max($y, $cy1 + 1.0), $cy2 - 1.0)}]
    return [list $x $y]
}

# Free an output port from the tie cell (and any buffers) that drives it
proc flow::release_output {name} {
    set block [flow::block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    $bterm disconnect
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq ""} break
        set master_name [[$driver getMaster] getName]
        if {![regexp {^(TIELO|TIEHI|BUF)} $master_name]} {
            flow::fail "$name was driven by $master_name, not by a tie"
        }
        set input [$driver findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# Stitch the scan flops of each clock into its chains. Chains are
# {scan_in scan_out clock} triples; the order and the inversions go to the
# record file for the shift simulation.
proc flow::scan_stitch {chains record pattern} {
    variable scan_buffer
    variable scan_gate
    set block [flow::block]
    set clocks [lsort -unique [lmap chain $chains {lindex $chain 2}]]
    set out [open $record w]
    set stitched 0
    puts $out "# kind\tchain\tscan_in\tscan_out\tclock\tposition\tname\tinverted"
    foreach clock $clocks {
        set mine [lsearch -all -inline -exact -index 2 $chains $clock]
        # Chains of one clock take bands of equal count, from the south
        set flops [lmap item [lsort -integer -index 1 [lmap inst [flow::scan_flops $clock] {
            list $inst [lindex [$inst getLocation] 1]
        }]] {lindex $item 0}]
        set total [llength $flops]
        if {$total < [llength $mine]} {
            flow::fail "$total scan flops on $clock for [llength $mine] chains"
        }
        set start 0
        set index 0
        set ordered {}
        foreach chain $mine {
            incr index
            set end [expr {$total * $index / [llength $mine]}]
            lappend ordered [flow::chain_order [lrange $flops $start [expr {$end - 1}]]]
            set start $end
        }
        set ordered [flow::pair_stages $ordered $pattern]
        foreach chain $mine members $ordered {
            lassign $chain scan_in scan_out
            regexp {\[(\d+)\]$} $scan_in -> id
            set members [flow::fix_chain_end $members $pattern]
            set tag [regsub -all {\W} $scan_in {}]

            # Input port through a buffer
            set port [$block findBTerm $scan_in]
            lassign [flow::pin_location $port] x y
            set buffer [flow::new_cell $scan_buffer ${tag}_buffer $x $y]
            flow::connect $buffer A [flow::port_net $scan_in]
            set net [odb::dbNet_create $block ${tag}_chain]
            flow::connect $buffer Y $net

            set position 0
            foreach flop $members {
                incr position
                flow::connect $flop SI $net
                puts $out "flop\t$id\t$scan_in\t$scan_out\t$clock\t$position\t[$flop getName]\t[expr {($position - 1) % 2}]"
                set net [flow::net_of [$flop findITerm QN]]
                if {$net eq ""} {
                    set net [odb::dbNet_create $block [$flop getName]_scan]
                    flow::connect $flop QN $net
                }
            }

            # Output port, held low while scan_en is low, through a buffer
            flow::release_output $scan_out
            set port [$block findBTerm $scan_out]
            lassign [flow::pin_location $port] x y
            set gate [flow::new_cell $scan_gate ${tag}_out_gate $x $y]
            flow::connect $gate A $net
            flow::connect $gate B [[[lindex $members 0] findITerm SE] getNet]
            set net [odb::dbNet_create $block ${tag}_out]
            flow::connect $gate Y $net
            set buffer [flow::new_cell $scan_buffer ${tag}_out_buffer $x $y]
            flow::connect $buffer A $net
            set port_net_name $scan_out
            if {[$block findNet $port_net_name] ne "NULL"} {
                set port_net_name ${tag}_port
            }
            $port connect [odb::dbNet_create $block $port_net_name]
            flow::connect $buffer Y [$port getNet]
            puts $out "port\t$id\t$scan_in\t$scan_out\t$clock\t[expr {$position + 1}]\t$scan_out\t[expr {$position % 2}]"
            utl::info FLW 911 "Scan chain $scan_in to $scan_out on $clock: $position flops."
            incr stitched $position
        }
    }
    close $out

    # Full scan: every scan flop must sit on a chain
    set all 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr all
        }
    }
    if {$stitched != $all} {
        flow::fail "[expr {$all - $stitched}] of $all scan flops are on no chain"
    }
}
