# Slew on the extracted parasitics, for the ECO (eco.tcl)
#
# The ECO's slew repair reads the resizer's estimate from placement, which
# does not see a routed wire's detours: on runs 20 and 22 two pins stayed
# 0.3 and 5.1 ps over the cells' 320 ps limit at SS at sign-off after it.
# Here each net whose worst load pin is over a fraction of that limit on the
# extracted parasitics gets its driver one size up (the same function and
# threshold voltage, the next larger area that the flow may use), and the
# rounds repeat on the new drivers. A driver that is a port, a hardened
# block's pin, a register that the flow may not resize or already the
# largest size is counted and left. Nets driven by tie cells never switch
# and are skipped.

namespace eval flow {
    # The cells' max_transition at every corner (the ASAP7 Liberty files'
    # default_max_transition and each pin's limit)
    variable cell_slew_limit 320.0
}

# Whether the flow may not use a cell: the patterns of ECO_DONT_USE
proc flow::eco_dont_use {name} {
    foreach pattern $::env(ECO_DONT_USE) {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# The same function's next larger size in the same threshold voltage that
# the flow may use, or "": the kit names a cell FUNCTIONxDRIVE_ASAP7_75t_VT
proc flow::eco_next_size {lib_cell} {
    set master_name [get_name $lib_cell]
    if {![regexp {^(.+?)x[0-9p]+f?(_ASAP7_75t_[A-Z]+)$} $master_name -> function suffix]} {
        return ""
    }
    set area [get_property $lib_cell area]
    set best ""
    set best_area 0.0
    foreach other [get_lib_cells -quiet */${function}x*$suffix] {
        set name [get_name $other]
        if {![regexp "^[string map {. \\.} $function]x\[0-9p\]+f?$suffix\$" $name]} continue
        if {$name eq $master_name || [flow::eco_dont_use $name]} continue
        set other_area [get_property $other area]
        if {$other_area <= $area} continue
        if {$best eq "" || $other_area < $best_area} {
            set best $name
            set best_area $other_area
        }
    }
    return $best
}

# Drivers of the nets over fraction times the limit one size up, in up to
# rounds rounds. Returns the count of drivers resized.
proc flow::eco_upsize_slew {fraction {rounds 3}} {
    variable cell_slew_limit
    set threshold [expr {$fraction * $cell_slew_limit}]
    set total 0
    for {set round 0} {$round < $rounds} {incr round} {
        set resized 0
        set left {}
        set over 0
        set worst 0.0
        set worst_pin ""
        set block_over 0
        foreach net [get_nets *] {
            set drivers [sta::net_driver_pins $net]
            set driver [expr {[llength $drivers] == 1 ? [sta::sta_to_db_pin [lindex $drivers 0]] : ""}]
            # A tie cell's net never switches
            if {$driver ne "" && $driver ne "NULL"
                    && [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} continue
            set slew 0.0
            set pin_name ""
            set to_block 0
            foreach pin [sta::net_load_pins $net] {
                set pin_slew [get_property $pin slew_max]
                if {$pin_slew > $slew} {
                    set slew $pin_slew
                    set pin_name [get_full_name $pin]
                    set iterm [sta::sta_to_db_pin $pin]
                    set to_block [expr {$iterm ne "NULL" && $iterm ne "" && [[[$iterm getInst] getMaster] isBlock]}]
                }
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin $pin_name
            }
            if {$slew <= $threshold} continue
            incr over
            incr block_over $to_block
            if {$driver eq "" || $driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
                lappend left [format "%s %.1f" $pin_name $slew]
                continue
            }
            set inst [$driver getInst]
            set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
            set bigger [expr {$lib_cell ne "" ? [flow::eco_next_size $lib_cell] : ""}]
            if {$bigger eq ""} {
                lappend left [format "%s %.1f" $pin_name $slew]
                continue
            }
            utl::info FLW 983 [format "ECO slew: %.1f ps at %s, driver %s %s to %s" $slew \
                $pin_name [$inst getName] [[$inst getMaster] getName] $bigger]
            $inst swapMaster [flow::master $bigger]
            incr resized
        }
        utl::info FLW 984 [format "ECO slew, round %d: worst %.1f ps at %s on extracted parasitics; %d nets over %.1f ps (%d at a hardened block's pin), %d drivers one size up, %d left: %s" \
            $round $worst $worst_pin $over $threshold $block_over $resized [llength $left] [join [lrange $left 0 9] ", "]]
        incr total $resized
        if {$resized == 0} break
    }
    return $total
}

# A database pin's centre in database units, for an instance's pin or a port
proc flow::eco_pin_xy {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "" && $iterm ne "NULL"} {
        set box [$iterm getBBox]
    } else {
        set bterm [sta::sta_to_db_port [sta::pin_port $pin]]
        if {$bterm eq "" || $bterm eq "NULL"} {
            return {}
        }
        set box [$bterm getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets still over fraction times the limit after the drivers' resizing get a
# buffer half-way between the driver and the slowest load pin, which then
# drives every load of the net. Upsizing serves neither a driver that the
# flow may not resize (the retiming registers are scan flops: run 26 kept
# two pins over at SS, 331 and 322 ps, behind them) nor a net whose wire
# alone is too long for any driver (run 26 kept up to 753 ps at lane 6's
# l2_credit behind a BUFx10, 300 um away). The new nets have no extracted
# wire in this session, so a net gets one buffer and is not judged again
# here; sign-off judges the routed result. Returns the count of buffers.
proc flow::eco_buffer_slew {fraction buffer_cell} {
    variable cell_slew_limit
    set threshold [expr {$fraction * $cell_slew_limit}]
    if {[flow::eco_dont_use $buffer_cell] || [llength [get_lib_cells -quiet */$buffer_cell]] == 0} {
        flow::fail "ECO slew: buffer $buffer_cell is not a cell the flow may use"
    }
    set targets {}
    foreach net [get_nets *] {
        set db_net [sta::sta_to_db_net $net]
        if {$db_net eq "NULL" || [$db_net getSigType] in {CLOCK POWER GROUND}} continue
        set drivers [sta::net_driver_pins $net]
        if {[llength $drivers] != 1} continue
        set driver [lindex $drivers 0]
        set driver_iterm [sta::sta_to_db_pin $driver]
        if {$driver_iterm ne "" && $driver_iterm ne "NULL"
                && [regexp {^TIE} [[[$driver_iterm getInst] getMaster] getName]]} continue
        set slew 0.0
        set worst ""
        foreach pin [sta::net_load_pins $net] {
            set pin_slew [get_property $pin slew_max]
            if {$pin_slew > $slew} {
                set slew $pin_slew
                set worst $pin
            }
        }
        if {$slew <= $threshold} continue
        lappend targets [list $net $db_net $driver $worst $slew]
    }
    set inserted 0
    foreach target $targets {
        lassign $target net db_net driver worst slew
        set from [flow::eco_pin_xy $driver]
        set to [flow::eco_pin_xy $worst]
        if {![llength $from] || ![llength $to]} {
            flow::fail "ECO slew: no location for the pins of net [$db_net getName]"
        }
        set units [[flow::block] getDbUnitsPerMicron]
        set x [expr {([lindex $from 0] + [lindex $to 0]) / 2.0 / $units}]
        set y [expr {([lindex $from 1] + [lindex $to 1]) / 2.0 / $units}]
        set name [$db_net getName]
        insert_buffer -buffer_cell $buffer_cell -net $net -location [list $x $y] \
            -buffer_name eco_slew_buf -net_name eco_slew_net
        utl::info FLW 985 [format "ECO slew: %.1f ps at %s, buffer %s at (%.1f, %.1f) um on net %s" \
            $slew [get_full_name $worst] $buffer_cell $x $y $name]
        incr inserted
    }
    utl::info FLW 986 "ECO slew: $inserted nets over [format %.1f $threshold] ps after resizing got a buffer"
    return $inserted
}

# Cells added or resized since before (a dict of instance name to master)
proc flow::eco_changed {before} {
    set changed {}
    foreach inst [[flow::block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    return $changed
}

# The changed cells legalised alone, every other placed cell locked meanwhile
proc flow::eco_legalise {changed} {
    if {[llength $changed] == 0} {
        return
    }
    set locked {}
    foreach inst [[flow::block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    if {[info commands flow::eco_before_legalise] ne ""} {
        flow::eco_before_legalise
    }
    detailed_placement {*}[expr {[info exists ::env(LEGALISE_ARGS)] ? $::env(LEGALISE_ARGS) : ""}]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# The wires of every signal net on a changed cell removed, for the router.
# Returns the count of nets cleared.
proc flow::eco_clear_wires {changed} {
    set cleared 0
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr cleared
            }
        }
    }
    return $cleared
}

# The fill cells removed; returns their masters, which the router's session
# places again
proc flow::eco_remove_fill {} {
    set masters [dict create]
    foreach inst [[flow::block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    remove_fillers
    foreach inst [[flow::block] getInsts] {
        dict unset masters [$inst getName]
    }
    set masters [lsort -unique [dict values $masters]]
    if {[llength $masters] == 0} {
        flow::fail "the ECO found no fill cells to remove"
    }
    return $masters
}

# Worst and total slack at both corners, appended to the ECO's report
proc flow::eco_summary {file title} {
    utl::teeFileAppendBegin $file
    utl::report "$title"
    foreach corner {slow fast} {
        utl::report [format "  %-6s setup WNS %8.1f ps, TNS %10.1f ps; hold WNS %8.1f ps, TNS %10.1f ps" $corner \
            [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
            [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
    }
    utl::teeFileEnd
}
