# Stage summaries and the spine's routing usage

# Slack by corner and the cell count, added to the stage's report
proc flow::stage_summary {file title} {
    set block [flow::block]
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]] ||
            [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
        incr cells
        set area [expr {$area + [flow::um [$master getWidth]] * [flow::um [$master getHeight]]}]
    }
    utl::teeFileAppendBegin $file
    utl::report ""
    utl::report "Summary of [$block getName], $title"
    foreach corner {slow fast} {
        utl::report [format "%-34s %10.1f ps" "setup WNS at $corner" [sta::worst_slack -scene $corner -max]]
        utl::report [format "%-34s %10.1f ps" "setup TNS at $corner" [sta::total_negative_slack -scene $corner -max]]
        utl::report [format "%-34s %10.1f ps" "hold WNS at $corner" [sta::worst_slack -scene $corner -min]]
        utl::report [format "%-34s %10.1f ps" "hold TNS at $corner" [sta::total_negative_slack -scene $corner -min]]
    }
    utl::report [format "%-34s %10d" "standard cells, no taps or fill" $cells]
    utl::report [format "%-34s %10.1f um2" "their area" $area]
    utl::teeFileEnd
}

# Nets that cross cut lines of the spine and of the east column, by layer,
# from the global router's guides. Cuts across the spine count the horizontal
# layers, cuts across the east column at the spine's edges the vertical ones.
proc flow::spine_usage {file} {
    variable lane_master
    variable lane_role
    set block [flow::block]
    set lanes [flow::instance_roles $lane_master $lane_role]
    set spine_low [[[dict get $lanes 0] getBBox] yMax]
    set spine_high [[[dict get $lanes 4] getBBox] yMin]
    set column_x1 [[[dict get $lanes 3] getBBox] xMax]
    set column_x2 [[$block getCoreArea] xMax]

    set cuts {}
    foreach x {50 150 250 350 450 550 650} {
        lappend cuts [list x [flow::dbu $x] $spine_low $spine_high]
    }
    lappend cuts [list x [expr {$column_x1 - [flow::dbu 1.0]}] $spine_low $spine_high]
    lappend cuts [list y $spine_low $column_x1 $column_x2]
    lappend cuts [list y $spine_high $column_x1 $column_x2]

    set counts [dict create]
    set guides 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set seen [dict create]
        foreach guide [$net getGuides] {
            incr guides
            set box [$guide getBox]
            set layer [[$guide getLayer] getName]
            set index 0
            foreach cut $cuts {
                lassign $cut axis at low high
                if {$axis eq "x"} {
                    set crosses [expr {[$box xMin] < $at && [$box xMax] > $at &&
                                       [$box yMax] > $low && [$box yMin] < $high}]
                } else {
                    set crosses [expr {[$box yMin] < $at && [$box yMax] > $at &&
                                       [$box xMax] > $low && [$box xMin] < $high}]
                }
                if {$crosses} {
                    dict set seen $index,$layer 1
                }
                incr index
            }
        }
        foreach key [dict keys $seen] {
            dict incr counts $key
        }
    }
    if {$guides == 0} {
        flow::fail "no global route guides in the database"
    }

    utl::teeFileBegin $file
    utl::report "Nets crossing each cut, from the global route guides, against the tracks of the cut"
    set index 0
    foreach cut $cuts {
        lassign $cut axis at low high
        if {$axis eq "x"} {
            set title [format "spine at x = %.1f um (y %.1f to %.1f)" [flow::um $at] [flow::um $low] [flow::um $high]]
            set layers {M2 M4 M6}
        } else {
            set title [format "east column at y = %.1f um (x %.1f to %.1f)" [flow::um $at] [flow::um $low] [flow::um $high]]
            set layers {M3 M5 M7}
        }
        utl::report $title
        set total_nets 0
        set total_tracks 0
        foreach layer $layers {
            set grid [$block findTrackGrid [flow::layer $layer]]
            set positions [expr {$axis eq "x" ? [$grid getGridY] : [$grid getGridX]}]
            set tracks 0
            foreach position $positions {
                if {$position > $low && $position < $high} {
                    incr tracks
                }
            }
            set nets [expr {[dict exists $counts $index,$layer] ? [dict get $counts $index,$layer] : 0}]
            incr total_nets $nets
            incr total_tracks $tracks
            utl::report [format "  %-4s %6d nets %6d tracks %6.1f %%" $layer $nets $tracks \
                [expr {$tracks ? 100.0 * $nets / $tracks : 0.0}]]
        }
        utl::report [format "  all  %6d nets %6d tracks %6.1f %%" $total_nets $total_tracks \
            [expr {$total_tracks ? 100.0 * $total_nets / $total_tracks : 0.0}]]
        incr index
    }
    utl::teeFileEnd
}
