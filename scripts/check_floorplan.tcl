# Floorplan and scan targets of a placed lane or top: CHECK_DB=FILE.odb openroad -exit scripts/check_floorplan.tcl
# (CHECK_FLOW_CONFIG may name another config.mk than the design's flow.config)

package require json

set checks 0
set failures 0

proc verdict {name passed text} {
    global checks failures
    incr checks
    set text [string trimright $text]
    if {$passed} {
        puts "PASS  $name: $text"
    } else {
        puts "FAIL  $name: $text"
        incr failures
    }
}

proc um {dbu} {
    return [expr {double($dbu) / $::dbu_per_um}]
}

proc near {a b tolerance} {
    return [expr {abs($a - $b) <= $tolerance}]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {object} {
    set box [$object getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc rect_of {rect} {
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc some {items {count 4}} {
    set shown [lrange $items 0 [expr {$count - 1}]]
    if {[llength $items] > $count} {
        lappend shown "and [expr {[llength $items] - $count}] more"
    }
    return [join $shown ", "]
}

proc flow_setting {name} {
    if {[dict exists $::flow_settings $name]} {
        return [dict get $::flow_settings $name]
    }
    return ""
}

# The edge of the die that a port's pins touch
proc edge_of {bterm} {
    set edges {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [rect_of $box] x0 y0 x1 y1
            lassign $::die dx0 dy0 dx1 dy1
            set tolerance [expr {$::dbu_per_um / 10}]
            if {$y0 <= $dy0 + $tolerance} { lappend edges south }
            if {$y1 >= $dy1 - $tolerance} { lappend edges north }
            if {$x0 <= $dx0 + $tolerance} { lappend edges west }
            if {$x1 >= $dx1 - $tolerance} { lappend edges east }
        }
    }
    set edges [lsort -unique $edges]
    if {[llength $edges] == 1} {
        return [lindex $edges 0]
    }
    return "none"
}

# Buffers, inverters and clock gates pass a chain or a clock on
proc is_repeater {master} {
    return [regexp {^(BUF|INV|HB[0-9]|CKINV)} [$master getName]]
}

proc is_clock_gate {master} {
    return [regexp {^ICG} [$master getName]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_iterm {inst name} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq $name} {
            return $iterm
        }
    }
    return ""
}

# An AND gate that holds a scan output low while scan_en is low
proc is_scan_gate {inst iterm} {
    if {![regexp {^AND2} [[$inst getMaster] getName]]} {
        return 0
    }
    foreach other [$inst getITerms] {
        if {$other ne $iterm && [$other isInputSignal] && [source_port [$other getNet]] eq "scan_en"} {
            return 1
        }
    }
    return 0
}

# Loads of a net, seen through repeaters and scan output gates: {iterms bterms}
proc loads_through {net} {
    set iterms {}
    set bterms {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || $net eq "" || [dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend bterms $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater [$inst getMaster]] || [is_scan_gate $inst $iterm]} {
                set out [output_iterm $inst]
                if {$out ne ""} {
                    lappend queue [$out getNet]
                }
            } else {
                lappend iterms $iterm
            }
        }
    }
    return [list $iterms $bterms]
}

# The port that a net comes from, seen back through repeaters and clock gates
proc source_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL" || $net eq ""} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[is_repeater $master]} {
            set from [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
        } elseif {[is_clock_gate $master]} {
            set from [input_iterm $inst CLK]
        } else {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [$from getNet]
    }
    return ""
}

# The flop that drives a net through repeaters only, or ""
proc driving_flop {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$net eq "NULL" || $net eq ""} {
            return ""
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[dict exists $::flops [$inst getName]]} {
            return [$inst getName]
        }
        if {![is_repeater [$inst getMaster]]} {
            return ""
        }
        set from [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
        set net [$from getNet]
    }
    return ""
}

# Read the design
if {![info exists ::env(CHECK_DB)] || ![file isfile $::env(CHECK_DB)]} {
    puts "FAIL  database: set CHECK_DB to a placed .odb ([expr {[info exists ::env(CHECK_DB)] ? "$::env(CHECK_DB) does not exist" : "unset"}])"
    exit 2
}
if {[catch {read_db $::env(CHECK_DB)} message]} {
    puts "FAIL  database: $message"
    exit 2
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set design [$block getName]
set dbu_per_um [$block getDbUnitsPerMicron]
set die [rect_of [$block getDieArea]]
set core [rect_of [$block getCoreArea]]
puts "check_floorplan: $design from $::env(CHECK_DB)"

if {$design eq "store_lane"} {
    set top_layer M6
} elseif {$design eq "store_engine"} {
    set top_layer M7
} else {
    puts "FAIL  design: $design is neither store_lane nor store_engine"
    exit 2
}

# The flow's settings, from its config.mk
if {[info exists ::env(CHECK_FLOW_CONFIG)]} {
    set flow_config $::env(CHECK_FLOW_CONFIG)
} else {
    set channel [open designs/$design.json]
    set flow_config [dict get [json::json2dict [read $channel]] flow config]
    close $channel
}
if {![file isfile $flow_config]} {
    puts "FAIL  flow: $flow_config does not exist"
    exit 2
}
set flow_settings {}
set channel [open $flow_config]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
        dict set flow_settings $name $value
    }
}
close $channel

# Instances by kind
set macros {}
set cells {}
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    lappend cells $inst
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]} {
        dict set flops [$inst getName] $inst
    }
}
set unplaced [lmap inst [$block getInsts] {expr {[$inst isPlaced] ? [continue] : [$inst getName]}}]
verdict placed [expr {![llength $unplaced]}] "[llength $unplaced] instances are not placed [some $unplaced 3]"

# Utilization: cells, taps and macros over the core
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
lassign $core cx0 cy0 cx1 cy1
set utilization [expr {100.0 * $used / (double($cx1 - $cx0) * ($cy1 - $cy0))}]
# The 52% holds once routed. A placed lane has the tree and hold repair still
# to come (2.8 points on run 10's lane), so it may sit up to 4 points lower.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$design eq "store_lane" && $routed} {
    verdict utilization [expr {abs($utilization - 52.0) <= 2.0}] [format "%.1f%% of the core, routed (52 +/- 2)" $utilization]
} elseif {$design eq "store_lane"} {
    verdict utilization [expr {$utilization >= 48.0 && $utilization <= 54.0}] [format "%.1f%% of the core, placed (48 to 54)" $utilization]
} else {
    puts [format "note  utilization: %.1f%% of the core" $utilization]
}

# Outline: 1:1.5, long side east-west
lassign $die dx0 dy0 dx1 dy1
set width [um [expr {$dx1 - $dx0}]]
set height [um [expr {$dy1 - $dy0}]]
if {$design eq "store_lane"} {
    set aspect [expr {$width / $height}]
    verdict aspect [expr {abs($aspect - 1.5) <= 0.02}] [format "%.2f x %.2f um, width over height %.3f (1.5 +/- 0.02)" $width $height $aspect]
} else {
    puts [format "note  outline: %.2f x %.2f um" $width $height]
}

# Macros
if {$design eq "store_lane"} {
    set rams [lmap inst $macros {expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? $inst : [continue]}}]
    verdict macro_count [expr {[llength $rams] == 10 && [llength $macros] == 10}] "[llength $rams] fakeram_256x64 of [llength $macros] macros (8 data and 2 metadata)"

    # Unrotated: the pins stay on a vertical edge
    set turned [lmap inst $rams {expr {[$inst getOrient] in {R0 MX MY R180} ? [continue] : "[$inst getName] [$inst getOrient]"}}]
    verdict macro_orientation [expr {![llength $turned]}] "[llength $turned] macros rotated [some $turned 3]"

    # Facing pairs: pins to the east face pins to the west across a 12 um channel
    set east {}
    set west {}
    foreach inst $rams {
        set pins [lmap iterm [$inst getITerms] {expr {[$iterm getSigType] eq "SIGNAL" ? $iterm : [continue]}}]
        set sum 0.0
        foreach iterm $pins {
            lassign [box_of $iterm] x0 y0 x1 y1
            set sum [expr {$sum + ($x0 + $x1) / 2.0}]
        }
        lassign [box_of $inst] x0 y0 x1 y1
        if {[llength $pins] && $sum / [llength $pins] > ($x0 + $x1) / 2.0} {
            lappend east $inst
        } else {
            lappend west $inst
        }
    }
    set pairs {}
    set alone {}
    set channel_um 12.0
    set tolerance [expr {0.05 * $dbu_per_um}]
    foreach left $east {
        lassign [box_of $left] lx0 ly0 lx1 ly1
        set partner ""
        foreach right $west {
            lassign [box_of $right] rx0 ry0 rx1 ry1
            if {[near [expr {$rx0 - $lx1}] [expr {$channel_um * $dbu_per_um}] $tolerance] && [near $ry0 $ly0 $tolerance]} {
                set partner $right
            }
        }
        if {$partner eq ""} {
            lappend alone [$left getName]
        } else {
            lappend pairs "[$left getName] | [$partner getName]"
            set west [lsearch -all -inline -not -exact $west $partner]
        }
    }
    set alone [concat $alone [lmap inst $west {$inst getName}]]
    verdict macro_pairs [expr {[llength $pairs] == 5 && ![llength $alone]}] \
        "[llength $pairs] facing pairs with a 12 um pin channel; unpaired: [expr {[llength $alone] ? [some $alone 3] : "none"}]"

    # Keep-outs: rows stop short of every macro by the flow's halo
    set halo_x [flow_setting MACRO_ROWS_HALO_X]
    set halo_y [flow_setting MACRO_ROWS_HALO_Y]
    if {$halo_x eq ""} { set halo_x 2 }
    if {$halo_y eq ""} { set halo_y 2 }
    set inside {}
    foreach inst $macros {
        lassign [box_of $inst] x0 y0 x1 y1
        set keep_out [list [expr {$x0 - round($halo_x * $dbu_per_um)}] [expr {$y0 - round($halo_y * $dbu_per_um)}] \
                          [expr {$x1 + round($halo_x * $dbu_per_um)}] [expr {$y1 + round($halo_y * $dbu_per_um)}]]
        foreach row [$block getRows] {
            if {[overlaps [box_of $row] $keep_out]} {
                lappend inside "[$row getName] at [$inst getName]"
            }
        }
    }
    verdict keep_outs [expr {![llength $inside]}] "rows within $halo_x x $halo_y um of a macro: [llength $inside] [some $inside 2]"
} else {
    # Lanes: two rows of four, the north row mirrored, at most 10 um apart
    set lanes {}
    foreach index {0 1 2 3 4 5 6 7} {
        set inst [$block findInst u_lane$index]
        if {$inst eq "NULL"} {
            verdict lanes 0 "u_lane$index is missing"
            continue
        }
        dict set lanes $index $inst
    }
    if {[dict size $lanes] == 8} {
        set problems {}
        foreach row {{0 1 2 3} {4 5 6 7}} wanted {R0 MX} {
            set previous ""
            foreach index $row {
                set inst [dict get $lanes $index]
                if {[$inst getOrient] ne $wanted} {
                    lappend problems "u_lane$index is [$inst getOrient], not $wanted"
                }
                if {$previous ne ""} {
                    lassign [box_of $previous] px0 py0 px1 py1
                    lassign [box_of $inst] x0 y0 x1 y1
                    set gap [um [expr {$x0 - $px1}]]
                    if {$gap < 0 || $gap > 10.0 || $y0 != $py0} {
                        lappend problems [format "u_lane%d is %.2f um east of its neighbour, %.2f um off its row" $index $gap [um [expr {$y0 - $py0}]]]
                    }
                }
                set previous $inst
            }
        }
        lassign [box_of [dict get $lanes 0]] x0 south_y0 x1 south_y1
        lassign [box_of [dict get $lanes 4]] x0 north_y0 x1 north_y1
        if {$north_y0 < $south_y1} {
            lappend problems "the north row is not above the south row"
        }
        verdict lanes [expr {![llength $problems]}] "two rows of four, north row MX, channels at most 10 um: [expr {[llength $problems] ? [some $problems 3] : "as planned"}]"
    }
}

# M6 bands, kept free for the cluster buses
set m6 [$tech findLayer M6]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M6"} continue
    lassign [rect_of $box] x0 y0 x1 y1
    if {$x0 <= $dx0 && $x1 >= $dx1} {
        lappend bands [list $y0 $y1]
    }
}
set grid [$block findTrackGrid $m6]
proc blocked_share {tracks y0 y1} {
    set count 0
    set blocked 0
    foreach y $tracks {
        if {$y < $y0 || $y > $y1} continue
        incr count
        foreach band $::bands {
            if {$y >= [lindex $band 0] && $y <= [lindex $band 1]} {
                incr blocked
                break
            }
        }
    }
    return [list $blocked $count [expr {$count ? 100.0 * $blocked / $count : 0.0}]]
}
proc a_third {share} {
    return [expr {$share >= 100.0 / 3 - 0.5 && $share <= 100.0 / 3 + 2.0}]
}
if {$grid eq "NULL"} {
    verdict m6_bands 0 "the database has no M6 tracks"
} elseif {$design eq "store_lane"} {
    lassign [blocked_share [$grid getGridY] $dy0 $dy1] blocked count share
    verdict m6_bands [a_third $share] [format "%d die-wide M6 bands block %d of %d M6 tracks, %.1f%% (a third)" [llength $bands] $blocked $count $share]
} else {
    # At the top the bands run through every lane and on to both die edges
    set shares {}
    set off {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne "store_lane"} continue
        lassign [box_of $inst] x0 y0 x1 y1
        lassign [blocked_share [$grid getGridY] $y0 $y1] blocked count share
        lappend shares [format "%s %.1f%%" [$inst getName] $share]
        if {![a_third $share]} {
            lappend off [$inst getName]
        }
    }
    verdict m6_bands [expr {[llength $shares] && ![llength $off]}] "[llength $bands] die-wide M6 bands block a third of the M6 tracks over each lane: [some $shares 8]"
}

# Nothing of this level on M6 inside a band: supply straps, vias, pins, signal wires
proc on_m6 {layer} {
    return [expr {$layer ne "NULL" && [$layer getName] eq "M6"}]
}
proc via_on_m6 {via} {
    return [expr {$via ne "NULL" && ([on_m6 [$via getBottomLayer]] || [on_m6 [$via getTopLayer]])}]
}
proc in_band {y0 y1} {
    foreach band $::bands {
        if {$y0 < [lindex $band 1] && [lindex $band 0] < $y1} {
            return 1
        }
    }
    return 0
}
set intruders {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set m6_shape [expr {[$box isVia] ? [via_on_m6 [$box getTechVia]] || [via_on_m6 [$box getBlockVia]] : [on_m6 [$box getTechLayer]]}]
            if {$m6_shape && [in_band [$box yMin] [$box yMax]]} {
                lappend intruders "[$net getName] strap"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[on_m6 [$box getTechLayer]] && [in_band [$box yMin] [$box yMax]]} {
                lappend intruders "[$bterm getName] pin"
            }
        }
    }
}

# Signal wires, once routed: their layers, and what lies in the bands
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set too_high {}
set over_lanes {}
set lane_boxes [lmap inst $macros {expr {[[$inst getMaster] getName] eq "store_lane" ? [box_of $inst] : [continue]}}]
set margin [expr {$dbu_per_um}]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set layer NULL
    set last ""
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
            set layer [$decoder getLayer]
            set last ""
        } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne "" && $layer ne "NULL"} {
                lassign $last ax ay
                lassign $point bx by
                set segment [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
                if {[$layer getRoutingLevel] > $top_level} {
                    lappend too_high "[$net getName] on [$layer getName]"
                }
                if {[on_m6 $layer] && [in_band [lindex $segment 1] [lindex $segment 3]]} {
                    lappend intruders "[$net getName] wire"
                }
                foreach lane $lane_boxes {
                    lassign $lane x0 y0 x1 y1
                    set inner [list [expr {$x0 + $margin}] [expr {$y0 + $margin}] [expr {$x1 - $margin}] [expr {$y1 - $margin}]]
                    if {[$layer getName] ne "M7" && [overlaps $segment $inner]} {
                        lappend over_lanes "[$net getName] on [$layer getName]"
                    }
                }
            }
            set last $point
        } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
            set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            if {[via_on_m6 $via] && $last ne "" && [in_band [lindex $last 1] [lindex $last 1]]} {
                lappend intruders "[$net getName] via"
            }
            set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
        }
    }
}
set intruders [lsort -unique $intruders]
verdict m6_bands_free [expr {![llength $intruders]}] "shapes of this level on M6 inside the bands: [llength $intruders] [some $intruders 3]"

# Routing layers
set max_layer [flow_setting MAX_ROUTING_LAYER]
set level [expr {$max_layer eq "" || [$tech findLayer $max_layer] eq "NULL" ? 99 : [[$tech findLayer $max_layer] getRoutingLevel]}]
verdict flow_layers [expr {$level <= $top_level}] "the flow's MAX_ROUTING_LAYER is [expr {$max_layer eq "" ? "unset" : $max_layer}] (at most $top_layer)"
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend high_pins "[$bterm getName] on [$layer getName]"
            }
        }
    }
}
set too_high [lsort -unique [concat $high_pins $too_high]]
verdict signal_layers [expr {![llength $too_high]}] "signal pins and wires above $top_layer: [llength $too_high] [some $too_high 3]"
if {$design eq "store_engine"} {
    set over_lanes [lsort -unique $over_lanes]
    verdict over_lanes [expr {![llength $over_lanes]}] "top wires over the lanes on a layer other than M7: [llength $over_lanes] [some $over_lanes 3]"
}

# Pin sides per port group
if {$design eq "store_lane"} {
    set sides {{sm_*} south {l2_* trk_* cfg_* err_*} north}
} else {
    set sides {{sm0_* sm1_* sm2_* sm3_*} south {sm4_* sm5_* sm6_* sm7_*} north {l2x*} east
               {ahb_* core_clk fab_clk core_rst_n fab_rst_n scan_en test_mode scan_in* scan_out*} west}
}
foreach {patterns wanted} $sides {
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![llength [lmap pattern $patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]]} continue
        incr count
        set edge [edge_of $bterm]
        if {$edge ne $wanted} {
            lappend wrong "$name on $edge"
        }
    }
    verdict "pins_$wanted" [expr {$count && ![llength $wrong]}] "$count pins of [join $patterns " "] on the $wanted edge; elsewhere: [llength $wrong] [some $wrong 3]"
}

# Scan: every flop but the reset synchronisers' on a chain, chains per domain, balanced lengths
set domains {}
set scan_flops {}
set plain {}
dict for {name inst} $flops {
    set clock [input_iterm $inst CLK]
    dict set domains $name [expr {$clock eq "" ? "" : [source_port [$clock getNet]]}]
    if {[input_iterm $inst SI] ne ""} {
        dict set scan_flops $name $inst
    } elseif {[input_iterm $inst RESETN] eq "" && [input_iterm $inst SETN] eq ""} {
        lappend plain $name
    }
}
verdict scan_full [expr {![llength $plain]}] "[dict size $scan_flops] scan flops; flops without scan or an asynchronous reset: [llength $plain] [some $plain 3]"

# Synchroniser first stages: D comes from a flop of another clock, and the chain
# may leave such a flop only into the flop that it drives
set d_loads {}
set stage_one {}
dict for {name inst} $flops {
    set d [input_iterm $inst D]
    if {$d eq ""} continue
    set source [driving_flop [$d getNet]]
    if {$source eq ""} continue
    dict lappend d_loads $source $name
    if {[dict get $domains $source] ne [dict get $domains $name]} {
        dict set stage_one $name ""
    }
}
foreach name [dict keys $stage_one] {
    if {[dict exists $d_loads $name]} {
        dict set stage_one $name [dict get $d_loads $name]
    }
}

set scan_ins [lsort -dictionary [lmap bterm [$block getBTerms] {expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}}]]
set on_chain {}
set chain_problems {}
set chains {}
foreach port $scan_ins {
    if {![regexp {\[(\d+)\]} $port -> bit]} {
        set bit 0
    }
    set net [[$block findBTerm $port] getNet]
    set length 0
    set domain ""
    set previous ""
    set through ""
    while {1} {
        lassign [loads_through $net] iterms bterms
        set next [lmap iterm $iterms {expr {[[$iterm getMTerm] getName] eq "SI" || ([[[$iterm getInst] getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]) ? $iterm : [continue]}}]
        set ends [lmap bterm $bterms {expr {[string match scan_out* [$bterm getName]] ? [$bterm getName] : [continue]}}]
        if {[llength $next] + [llength $ends] != 1} {
            lappend chain_problems "$port [expr {[llength $next] + [llength $ends] ? "branches" : "ends on nothing"}] after $length flops"
            break
        }
        if {[llength $ends]} {
            if {[lindex $ends 0] ne "scan_out\[$bit\]" && [lindex $ends 0] ne "scan_out"} {
                lappend chain_problems "$port comes out at [lindex $ends 0]"
            }
            if {$previous ne "" && [dict exists $stage_one $previous]} {
                lappend chain_problems "$port ends on synchroniser stage $previous"
            }
            break
        }
        set iterm [lindex $next 0]
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[[$inst getMaster] isBlock]} {
            # A lane's chain comes back out on the scan_out pin of the same index
            set pin [string map {scan_in scan_out} [[$iterm getMTerm] getName]]
            set out [input_iterm $inst $pin]
            if {$out eq ""} {
                lappend chain_problems "$port enters $name, which has no $pin"
                break
            }
            set through $name
            set domain [source_port [[input_iterm $inst core_clk] getNet]]
            set net [$out getNet]
            continue
        }
        if {[dict exists $on_chain $name]} {
            lappend chain_problems "$port passes $name twice"
            break
        }
        dict set on_chain $name $port
        set flop_domain [dict get $domains $name]
        if {$domain eq ""} {
            set domain $flop_domain
        } elseif {$flop_domain ne $domain} {
            lappend chain_problems "$port mixes $domain and $flop_domain at $name"
        }
        if {$previous ne "" && [dict exists $stage_one $previous] && $name ni [dict get $stage_one $previous]} {
            lappend chain_problems "$port leaves synchroniser stage $previous for $name"
        }
        set previous $name
        incr length
        set net [[output_iterm $inst] getNet]
    }
    dict set chains $port [list $length $domain $through]
}
set missing [lmap name [dict keys $scan_flops] {expr {[dict exists $on_chain $name] ? [continue] : $name}}]
verdict scan_chains [expr {[llength $scan_ins] && ![llength $chain_problems] && ![llength $missing]}] \
    "[llength $scan_ins] chains hold [dict size $on_chain] of [dict size $scan_flops] scan flops; off the chains: [llength $missing] [some $missing 2]; [expr {[llength $chain_problems] ? [some $chain_problems 3] : "each runs from scan_in to the scan_out of its index"}]"

# Domains: the lane's chains and bits 0 to 17 of the top's on core_clk, bit 18 on fab_clk
set wrong {}
set by_domain {}
dict for {port chain} $chains {
    lassign $chain length domain through
    regexp {\[(\d+)\]} $port -> bit
    set wanted [expr {$design eq "store_engine" && $bit == 18 ? "fab_clk" : "core_clk"}]
    if {$domain ne $wanted} {
        lappend wrong "$port on [expr {$domain eq "" ? "no clock" : $domain}], not $wanted"
    }
    if {$through eq "" && $domain ne ""} {
        dict lappend by_domain $domain $length
    }
    puts "note  chain $port: [expr {$through eq "" ? "$length flops" : "through $through"}] on $domain"
}
verdict scan_domains [expr {[dict size $chains] && ![llength $wrong]}] "chains keep to one clock each: [expr {[llength $wrong] ? [some $wrong 3] : "as numbered"}]"

# Lengths within one domain differ by at most 2 flops or 2%
set uneven {}
dict for {domain found} $by_domain {
    set longest [tcl::mathfunc::max {*}$found]
    set shortest [tcl::mathfunc::min {*}$found]
    if {$longest - $shortest > max(2, ceil(0.02 * $longest))} {
        lappend uneven "$domain from $shortest to $longest"
    }
}
verdict scan_lengths [expr {[dict size $by_domain] && ![llength $uneven]}] "own chains balanced within each clock: [expr {[llength $uneven] ? [some $uneven 3] : [join [lmap {domain found} $by_domain {string cat "$domain " [join $found /]}] "; "]}]"

puts "check_floorplan: $design: [expr {$checks - $failures}] of $checks checks passed"
exit [expr {$failures ? 1 : 0}]
