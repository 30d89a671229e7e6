# Outline and floorplan figures of a placed or routed lane or top, against the
# specification's: OUTLINE_DB=FILE.odb openroad -no_init -exit scripts/check_outline.tcl

proc fail {message} {
    puts "FAIL  cannot run: $message"
    puts "check_outline: could not run: $message"
    exit 2
}

set passed 0
set checked 0
proc verdict {name good text} {
    incr ::checked
    if {$good} {
        incr ::passed
        puts "PASS  $name: $text"
    } else {
        puts "FAIL  $name: $text"
    }
}

proc um {dbu} {
    return [expr {double($dbu) / $::dbu_per_um}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

if {![info exists ::env(OUTLINE_DB)] || ![file isfile $::env(OUTLINE_DB)]} {
    fail "set OUTLINE_DB to a placed or routed .odb"
}
if {[catch {read_db $::env(OUTLINE_DB)} message]} {
    fail $message
}
set block [ord::get_db_block]
set design [$block getName]
set dbu_per_um [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
puts "check_outline: $design from $::env(OUTLINE_DB)"

# Placed instances by the class of their master
set unplaced 0
set area {}
set count {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        set kind macro
    } elseif {$type eq "CORE_SPACER"} {
        set kind filler
    } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
        set kind tap
    } else {
        set kind cell
    }
    dict incr count $kind
    dict set area $kind [expr {([dict exists $area $kind] ? [dict get $area $kind] : 0.0) \
        + [um [$master getWidth]] * [um [$master getHeight]]}]
}
if {![dict exists $count cell]} {
    fail "no standard cells in $design"
}
if {$unplaced} {
    fail "$unplaced instances are not placed"
}
foreach kind {cell macro tap filler} {
    if {![dict exists $count $kind]} {
        dict set count $kind 0
        dict set area $kind 0.0
    }
}

if {$design eq "store_lane"} {
    # Standard cells and macros over the core. Taps, fillers and decaps are
    # physical only and left out.
    # The 52% holds for the routed lane. Before routing, the tree and hold
    # repair are still to come, which added 2.8 points on run 10's lane, so
    # a placed lane may sit up to 4 points lower.
    set used [expr {[dict get $area cell] + [dict get $area macro]}]
    set utilisation [expr {100.0 * $used / ($core_width * $core_height)}]
    set text [format \
        "%.1f%%: %d cells %.0f um2 and %d macros %.0f um2 over a core of %.0f um2; left out %d taps %.0f um2, %d fillers and decaps %.0f um2" \
        $utilisation [dict get $count cell] [dict get $area cell] [dict get $count macro] [dict get $area macro] \
        [expr {$core_width * $core_height}] [dict get $count tap] [dict get $area tap] [dict get $count filler] [dict get $area filler]]
    set routed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        verdict utilisation [expr {abs($utilisation - 52.0) <= 2.0}] "routed, 52 +/- 2: $text"
    } else {
        verdict utilisation [expr {$utilisation >= 48.0 && $utilisation <= 54.0}] \
            "placed, 48 to 54 before the tree and repair: $text"
    }

    set aspect [expr {$core_width / $core_height}]
    verdict core_aspect [expr {abs($aspect - 1.5) <= 0.02}] [format \
        "core %.2f x %.2f um, long side east-west at %.3f to 1 (1.5 +/- 0.02); die %.2f x %.2f um" \
        $core_width $core_height $aspect $die_width $die_height]

    puts [format "check_outline: store_lane: %d of %d checks pass, utilisation %.1f%%, core %.2f x %.2f um" \
        $passed $checked $utilisation $core_width $core_height]
    exit [expr {$passed == $checked ? 0 : 1}]
}
if {$design ne "store_engine"} {
    fail "$design is neither store_lane nor store_engine"
}

# The top: lane rows, channels, spine, margins and columns
set lanes {}
foreach index {0 1 2 3 4 5 6 7} {
    set inst [$block findInst u_lane$index]
    if {$inst eq "NULL"} {
        fail "u_lane$index is not in the database"
    }
    dict set lanes $index [box_um [$inst getBBox]]
}
lassign [dict get $lanes 0] x0 y0 x1 y1
set lane_width [expr {$x1 - $x0}]
set lane_height [expr {$y1 - $y0}]
lassign [box_um $die] die_x0 die_y0 die_x1 die_y1

# Channels between the lanes of a row: at most 10 um, planned at 8
set channels {}
foreach row {{0 1 2 3} {4 5 6 7}} {
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
        set gap [expr {[lindex [dict get $lanes $right] 0] - [lindex [dict get $lanes $left] 2]}]
        lappend channels [format %.2f $gap]
    }
}
set widest [tcl::mathfunc::max {*}$channels]
set narrowest [tcl::mathfunc::min {*}$channels]
verdict channels [expr {$narrowest >= 0 && $widest <= 10.0}] \
    "lane channels [join $channels {, }] um, west to east in the south row and then the north (at most 10, planned 8)"

# Rows and spine: the south row's top and the north row's bottom must each be
# level, since the spine and the M6 bands run straight between them.
set south_tops [lsort -unique [lmap index {0 1 2 3} {format %.3f [lindex [dict get $lanes $index] 3]}]]
set north_bottoms [lsort -unique [lmap index {4 5 6 7} {format %.3f [lindex [dict get $lanes $index] 1]}]]
set spine [expr {[lindex $north_bottoms 0] - [lindex $south_tops 0]}]
verdict spine [expr {[llength $south_tops] == 1 && [llength $north_bottoms] == 1 && abs($spine - 125.0) <= 0.5}] \
    [format "%.2f um between the south row (top at %s) and the north row (bottom at %s) (planned 125)" \
        $spine [join $south_tops /] [join $north_bottoms /]]

set south_margin [expr {[tcl::mathfunc::min {*}[lmap index {0 1 2 3} {lindex [dict get $lanes $index] 1}]] - $die_y0}]
set north_margin [expr {$die_y1 - [tcl::mathfunc::max {*}[lmap index {4 5 6 7} {lindex [dict get $lanes $index] 3}]]}]
set west_column [expr {min([lindex [dict get $lanes 0] 0], [lindex [dict get $lanes 4] 0]) - $die_x0}]
set east_column [expr {$die_x1 - max([lindex [dict get $lanes 3] 2], [lindex [dict get $lanes 7] 2])}]
verdict margins [expr {abs($south_margin - 6.0) <= 0.5 && abs($north_margin - 6.0) <= 0.5}] \
    [format "south %.2f um, north %.2f um (planned 6)" $south_margin $north_margin]
verdict columns [expr {abs($west_column - 15.0) <= 0.5 && abs($east_column - 40.0) <= 0.5}] \
    [format "west %.2f um (planned 15), east %.2f um (planned 40)" $west_column $east_column]

# The outline follows from the lane and the items above
set width [expr {15.0 + 4 * $lane_width + 3 * 8.0 + 40.0}]
set height [expr {2 * 6.0 + 2 * $lane_height + 125.0}]
verdict outline [expr {abs($die_width - $width) <= 1.0 && abs($die_height - $height) <= 1.0}] [format \
    "die %.2f x %.2f um, planned %.2f x %.2f from the lane's %.2f x %.2f (787 x 373 at 177 x 118)" \
    $die_width $die_height $width $height $lane_width $lane_height]

puts [format "check_outline: store_engine: %d of %d checks pass, channels %s to %s um, spine %.2f um, die %.2f x %.2f um" \
    $passed $checked $narrowest $widest $spine $die_width $die_height]
exit [expr {$passed == $checked ? 0 : 1}]
