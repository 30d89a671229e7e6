# Pin placement by side

namespace eval flow {
    variable pin_depth 0.192
    variable pin_corner 1.0
}

# Track positions (microns) of a layer along one side, between from and to,
# leaving out the intervals in keepout ({low high} pairs).
proc flow::edge_tracks {side layer_name from to {keepout {}}} {
    variable pin_corner
    set grid [[flow::block] findTrackGrid [flow::layer $layer_name]]
    if {$grid eq "NULL"} {
        flow::fail "no $layer_name tracks"
    }
    lassign [flow::die] x1 y1 x2 y2
    if {$side in {south north}} {
        set coordinates [$grid getGridX]
        set low [expr {max($from, $x1 + $pin_corner)}]
        set high [expr {min($to, $x2 - $pin_corner)}]
    } else {
        set coordinates [$grid getGridY]
        set low [expr {max($from, $y1 + $pin_corner)}]
        set high [expr {min($to, $y2 - $pin_corner)}]
    }
    set tracks {}
    foreach dbu $coordinates {
        set position [flow::um $dbu]
        if {$position < $low || $position > $high} continue
        set free 1
        foreach interval $keepout {
            lassign $interval a b
            if {$position >= $a && $position <= $b} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend tracks $position
        }
    }
    return $tracks
}

proc flow::place_one_pin {name side layer_name position} {
    variable pin_depth
    set width [flow::um [[flow::layer $layer_name] getWidth]]
    lassign [flow::die] x1 y1 x2 y2
    switch $side {
        south { set location [list $position $y1]; set size [list $width $pin_depth] }
        north { set location [list $position $y2]; set size [list $width $pin_depth] }
        west  { set location [list $x1 $position]; set size [list $pin_depth $width] }
        east  { set location [list $x2 $position]; set size [list $pin_depth $width] }
        default { flow::fail "unknown side $side" }
    }
    place_pin -pin_name $name -layer $layer_name -location $location \
        -pin_size $size -force_to_die_boundary
}

# Spread pins evenly, in the given order, over a stretch of one side. At least
# one free track is left between neighbours.
proc flow::place_edge_pins {names side layer_name from to {keepout {}}} {
    set tracks [flow::edge_tracks $side $layer_name $from $to $keepout]
    set count [llength $names]
    if {$count == 0} {
        flow::fail "no pins given for the $side side between $from and $to"
    }
    if {2 * $count > [llength $tracks]} {
        flow::fail "$count pins do not fit on [llength $tracks] $layer_name tracks of the $side side"
    }
    set step [expr {double([llength $tracks]) / $count}]
    for {set i 0} {$i < $count} {incr i} {
        set index [expr {int(($i + 0.5) * $step)}]
        flow::place_one_pin [lindex $names $i] $side $layer_name [lindex $tracks $index]
    }
}

# Place each pin on the free track nearest to its target position, keeping
# one track between neighbours. Pairs are {name target}.
proc flow::place_pins_at {pairs side layer_name {keepout {}}} {
    lassign [flow::die] x1 y1 x2 y2
    if {$side in {south north}} {
        set tracks [flow::edge_tracks $side $layer_name $x1 $x2 $keepout]
    } else {
        set tracks [flow::edge_tracks $side $layer_name $y1 $y2 $keepout]
    }
    set last -2
    foreach pair [lsort -real -index 1 $pairs] {
        lassign $pair name target
        set index [flow::nearest_index $tracks $target]
        if {$index < $last + 2} {
            set index [expr {$last + 2}]
        }
        if {$index >= [llength $tracks]} {
            flow::fail "no free $layer_name track left on the $side side for $name"
        }
        flow::place_one_pin $name $side $layer_name [lindex $tracks $index]
        set last $index
    }
}

proc flow::nearest_index {sorted value} {
    set low 0
    set high [expr {[llength $sorted] - 1}]
    while {$high - $low > 1} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex $sorted $middle] < $value} {
            set low $middle
        } else {
            set high $middle
        }
    }
    if {abs([lindex $sorted $high] - $value) < abs([lindex $sorted $low] - $value)} {
        return $high
    }
    return $low
}

# Lowest and highest pin centre, in y, of ports on the west or east edge
proc flow::pin_span {names} {
    set low {}
    set high {}
    foreach name $names {
        set bterm [[flow::block] findBTerm $name]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set y [flow::um [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$low eq "" || $y < $low} {
            set low $y
        }
        if {$high eq "" || $y > $high} {
            set high $y
        }
    }
    return [list $low $high]
}
