# M6 reservation bands for the cluster buses that cross the engine

namespace eval flow {
    variable band_layer  M6
    variable band_period 9.6
    variable band_pitch  0.064
}

# Bands of a lane of the given height, as {y1 y2} pairs in lane coordinates.
# The pattern is centred, so the MX copies of the north row see the same
# heights, and each band is a whole number of tracks so that together they
# hold at least a third of the lane's M6 tracks.
proc flow::lane_bands {height} {
    variable band_period
    variable band_pitch
    set count [expr {int(floor($height / $band_period))}]
    set tracks [expr {int(floor($height / $band_pitch))}]
    set band_tracks [expr {int(ceil($tracks / 3.0 / $count))}]
    set band [expr {$band_tracks * $band_pitch}]
    set bands {}
    for {set k 0} {$k < $count} {incr k} {
        set centre [expr {$height / 2.0 + ($k - ($count - 1) / 2.0) * $band_period}]
        set low [flow::snap_down [expr {$centre - $band / 2.0}] $band_pitch]
        lappend bands [list $low [expr {$low + $band}]]
    }
    return $bands
}

# Supply straps sit between bands, two VDD/VSS pairs a period, each at least
# clearance from the nearest band. Returns the first offset and the pitch.
proc flow::strap_offsets {height pair_width {clearance 0.3}} {
    variable band_period
    set bands [flow::lane_bands $height]
    lassign [lindex $bands 0] low high
    set gap [expr {$band_period - ($high - $low)}]
    set half [expr {$band_period / 2.0}]
    set slack [expr {$gap - $half - $pair_width}]
    if {$slack < 2 * $clearance} {
        flow::fail "no room for two strap pairs between bands ($gap um gap)"
    }
    set first [expr {$high + $slack / 2.0}]
    set first [expr {$first - $band_period * floor($first / $band_period)}]
    return [list $first $half]
}

# Routing blockages on the band layer
proc flow::block_bands {bands x1 x2} {
    variable band_layer
    set block [flow::block]
    set layer [flow::layer $band_layer]
    foreach band $bands {
        lassign $band y1 y2
        odb::dbObstruction_create $block $layer \
            [flow::dbu $x1] [flow::dbu $y1] [flow::dbu $x2] [flow::dbu $y2]
    }
}

# Band obstructions of the block, as {y1 y2} pairs. Bands run from the west
# edge of the die to the east edge; shorter obstructions on the band layer
# (the top's routing halos round the lanes) are no bands.
proc flow::band_obstructions {} {
    variable band_layer
    set die [[flow::block] getDieArea]
    set found {}
    foreach obstruction [[flow::block] getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne $band_layer} continue
        if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} continue
        lappend found [list [flow::um [$box yMin]] [flow::um [$box yMax]]]
    }
    return [lsort -unique -real -index 0 $found]
}
