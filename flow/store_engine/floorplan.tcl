# Engine floorplan: scan flops, the two lane rows around the spine, pins and
# the M6 bands carried across the whole die

source $::env(FLOW_LIB)/setup.tcl

flow::scan_swap $flow::scan_enable

lassign [flow::die] die_x1 die_y1 die_x2 die_y2
set west_column $::env(FLOORPLAN_WEST_COLUMN)
set channel $::env(FLOORPLAN_LANE_CHANNEL)
set spine $::env(FLOORPLAN_SPINE)
set margin $::env(FLOORPLAN_EDGE_MARGIN)

# Lanes
# Lanes 0 to 3 upright in the south row, 4 to 7 mirrored in the north row, so
# that every lane has its SM edge outside and its spine edge toward the spine.
set lane [flow::master $flow::lane_master]
set lane_width [flow::um [$lane getWidth]]
set lane_height [flow::um [$lane getHeight]]
set south_y [expr {$die_y1 + $margin}]
set north_y [expr {$south_y + $lane_height + $spine}]
set lanes [flow::instance_roles $flow::lane_master $flow::lane_role]
if {[dict size $lanes] != 8} {
    flow::fail "expected 8 lanes, found [dict size $lanes]"
}
dict for {index inst} $lanes {
    set column [expr {$index % 4}]
    set x [expr {$die_x1 + $west_column + $column * ($lane_width + $channel)}]
    if {$index < 4} {
        flow::place_fixed $inst $x $south_y R0
    } else {
        flow::place_fixed $inst $x $north_y MX
    }
    flow::align_to_tracks $inst M5 M4
}

# M6 bands
# The lane's bands, at the heights they take in each row, run from the west
# edge to the east edge through the channels and both columns.
set bands {}
foreach row_inst [list [dict get $lanes 0] [dict get $lanes 4]] {
    set box [$row_inst getBBox]
    set low [flow::um [$box yMin]]
    set high [flow::um [$box yMax]]
    foreach band [flow::lane_bands $lane_height] {
        lassign $band y1 y2
        if {[$row_inst getOrient] eq "MX"} {
            lappend bands [list [expr {$high - $y2}] [expr {$high - $y1}]]
        } else {
            lappend bands [list [expr {$low + $y1}] [expr {$low + $y2}]]
        }
    }
}
flow::block_bands $bands $die_x1 $die_x2

# Routing halos round the lanes
# The router ran a spine net up lane 7's east edge with M6 jogs 32 nm inside
# the lane's obstruction, and 60 repair passes left the two shorts (runs/r10).
# A strip of obstruction just outside each lane edge keeps the top's wires
# off it. The edges with pins keep their pin layer free: M5 on the SM and
# spine edges, M4 on the clock edge. On M6 the strips stop at the bands, which
# stay free for the cluster buses.
set halo 0.3
set halo_layers {
    east {M1 M2 M3 M4 M5 M6}
    west {M1 M2 M3 M5 M6}
    north {M1 M2 M3 M4 M6}
    south {M1 M2 M3 M4 M6}
}
proc flow::outside_bands {y1 y2 bands} {
    set pieces {}
    set from $y1
    foreach band [lsort -real -index 0 $bands] {
        lassign $band low high
        if {$high <= $from || $low >= $y2} continue
        if {$low > $from} {
            lappend pieces [list $from $low]
        }
        set from [expr {max($from, $high)}]
    }
    if {$from < $y2} {
        lappend pieces [list $from $y2]
    }
    return $pieces
}
set halo_count 0
dict for {index inst} $lanes {
    lassign [flow::rect_um [$inst getBBox]] x1 y1 x2 y2
    set strips [dict create \
        east  [list $x2 [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]] \
        west  [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] $x1 [expr {$y2 + $halo}]] \
        north [list $x1 $y2 $x2 [expr {$y2 + $halo}]] \
        south [list $x1 [expr {$y1 - $halo}] $x2 $y1]]
    dict for {side layers} $halo_layers {
        lassign [dict get $strips $side] sx1 sy1 sx2 sy2
        foreach layer_name $layers {
            set pieces [list [list $sy1 $sy2]]
            if {$layer_name eq $flow::band_layer} {
                set pieces [flow::outside_bands $sy1 $sy2 $bands]
            }
            foreach piece $pieces {
                lassign $piece py1 py2
                odb::dbObstruction_create [flow::block] [flow::layer $layer_name] \
                    [flow::dbu $sx1] [flow::dbu $py1] [flow::dbu $sx2] [flow::dbu $py2]
                incr halo_count
            }
        }
    }
}
utl::info FLW 937 "$halo_count routing halo strips of $halo um round the lanes"

# SM pins
# Each engine SM pin faces the lane pin that it feeds, on the lane's outer edge.
dict for {index inst} $lanes {
    set pairs {}
    foreach port [flow::ports sm${index}_*] {
        set net [[[flow::block] findBTerm $port] getNet]
        set target ""
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} {
                set box [$iterm getBBox]
                set target [flow::um [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
        }
        if {$target eq ""} {
            flow::fail "$port does not reach [$inst getName]"
        }
        lappend pairs [list $port $target]
    }
    flow::place_pins_at $pairs [expr {$index < 4 ? "south" : "north"}] M5
}

# L2 pins over the whole east edge, clear of the bands. The south row takes
# the lower half and the north row the upper half, and the far lanes (0 and 4)
# sit next to the spine, so that the longest runs along the spine turn least.
set east_order {3 2 1 0 4 5 6 7}
set l2_ports {}
foreach index $east_order {
    lappend l2_ports {*}[flow::ports l2x${index}_*]
}
flow::place_edge_pins $l2_ports east M4 $die_y1 $die_y2 $bands

# L2 retiming blocks
# Each lane's retiming registers (write data out, credit and ack in) split its
# run to the L2 pins into two cycles of about equal length. The run goes from
# the lane's L2 pins into the spine, east along it and then north or south in
# the east column to the lane's pins on the east edge; the registers sit at
# its middle, moved east for the difference of the two halves' budgets. For
# the far lanes that point lies in the spine, for the near ones in the east
# column, where each lane keeps the stretch beside its pins.
# The blocks hold their valid gate and its reset synchroniser, so these move
# with them.
set east_box [[dict get $lanes 3] getBBox]
lassign [flow::core] core_x1 core_y1 core_x2 core_y2
set site_master [[lindex [[flow::block] getRows] 0] getSite]
set site [flow::um [$site_master getWidth]]
set row [flow::um [$site_master getHeight]]
set east_x [flow::snap_up [expr {[flow::um [$east_box xMax]] + 2.0}] $site $core_x1]
set east_x2 [flow::snap_down $core_x2 $site $core_x1]
set spine_low [expr {$south_y + $lane_height}]
set spine_high $north_y

set edges [list $core_y1]
for {set k 1} {$k < 8} {incr k} {
    set below [flow::pin_span [flow::ports l2x[lindex $east_order [expr {$k - 1}]]_*]]
    set above [flow::pin_span [flow::ports l2x[lindex $east_order $k]_*]]
    set middle [expr {([lindex $below 1] + [lindex $above 0]) / 2.0}]
    lappend edges [flow::snap_down $middle $row $core_y1]
}
lappend edges [flow::snap_down $core_y2 $row $core_y1]

# A spine block keeps to about a third of its box, 12 um high, on the lane's
# side of the spine
set block_height [flow::snap_up 12.0 $row]
# The two halves of a run have unequal budgets. The lane's outputs leave its
# registers at about 440 ps of a 952 ps cycle and have the rest up to the
# retiming register's setup; the register's outputs have the cycle less the
# L2 side's 380 ps and the register's own clock-to-output. On run 14's routed
# top the lane's half of lane 1's run kept 301 ps and the port's half missed
# by 130 ps, over about equal lengths at some 1.5 ps/um. The blocks therefore
# sit this far east of the run's middle (um).
set retime_shift 70.0
set block_density 0.35
set spine_gap 4.0
set taken {}
for {set k 0} {$k < 8} {incr k} {
    set index [lindex $east_order $k]
    set inst [dict get $lanes $index]
    set members {}
    set area 0.0
    foreach cell [[flow::block] getInsts] {
        if {[string match u_l2_retime$index/* [$cell getName]]} {
            lappend members $cell
            set master [$cell getMaster]
            set area [expr {$area + [flow::um [$master getWidth]] * [flow::um [$master getHeight]]}]
        }
    }
    if {[llength $members] == 0} {
        flow::fail "u_l2_retime$index has no cells"
    }

    # Lane pins and port pins, each by their centre
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![string match l2_* [[$iterm getMTerm] getName]]} continue
        lassign [flow::iterm_xy $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} {
        flow::fail "[$inst getName] has no l2_* pins"
    }
    set lane_x [flow::um [expr {$sum_x / $count}]]
    set lane_y [flow::um [expr {$sum_y / $count}]]
    set port_span [flow::pin_span [flow::ports l2x${index}_*]]
    set port_y [expr {([lindex $port_span 0] + [lindex $port_span 1]) / 2.0}]
    set run [expr {($core_x2 - $lane_x) + abs($port_y - $lane_y)}]
    set middle_x [expr {$lane_x + $run / 2.0 + $retime_shift}]

    set name l2_retime$index
    set region [odb::dbRegion_create [flow::block] $name]
    $region setRegionType INCLUSIVE
    set width [flow::snap_up [expr {$area / $block_density / $block_height}] $site]
    if {$middle_x + $width / 2.0 <= $east_x - 2.0} {
        set x1 [flow::snap_down [expr {$middle_x - $width / 2.0}] $site $core_x1]
        set x2 [expr {$x1 + $width}]
        if {$index < 4} {
            set y1 [flow::snap_up [expr {$spine_low + $spine_gap}] $row $core_y1]
            set step $block_height
        } else {
            set y1 [flow::snap_down [expr {$spine_high - $spine_gap - $block_height}] $row $core_y1]
            set step [expr {-$block_height}]
        }
        # Blocks of one row that would overlap stack away from the lanes
        foreach box $taken {
            lassign $box bx1 by1 bx2 by2
            if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y1 + $block_height > $by1} {
                set y1 [expr {$y1 + $step}]
            }
        }
        set y2 [expr {$y1 + $block_height}]
        set place spine
    } else {
        set x1 $east_x
        set x2 $east_x2
        set y1 [lindex $edges $k]
        set y2 [lindex $edges [expr {$k + 1}]]
        set place "east column"
    }
    lappend taken [list $x1 $y1 $x2 $y2]
    odb::dbBox_create $region [flow::dbu $x1] [flow::dbu $y1] [flow::dbu $x2] [flow::dbu $y2]
    set group [odb::dbGroup_create $region $name]
    foreach cell $members {
        $group addInst $cell
    }
    utl::info FLW 934 [format "L2 retiming %d in the %s at %.2f %.2f to %.2f %.2f um, %d cells, run of %.1f um from x %.1f" \
        $index $place $x1 $y1 $x2 $y2 [llength $members] $run $lane_x]
}

# Crossings
# The core side of the configuration and error crossings talks to all eight
# lanes in one cycle. Left to the placer, both sat by the AHB-Lite block in
# the west column, about 700 um from lanes 3 and 7 (-106 ps at lane 7's
# cfg_valid in run 14's global route). They are held at the spine's centre,
# where no lane pin is more than about 400 um away; the fab side has several
# nanoseconds to spare for the longer wires to the AHB-Lite block.
set crossing_members {}
set crossing_area 0.0
foreach cell [[flow::block] getInsts] {
    if {[regexp {^u_(config|error)_cdc/} [$cell getName]]} {
        lappend crossing_members $cell
        set master [$cell getMaster]
        set crossing_area [expr {$crossing_area + [flow::um [$master getWidth]] * [flow::um [$master getHeight]]}]
    }
}
if {[llength $crossing_members] == 0} {
    flow::fail "no cells of u_config_cdc or u_error_cdc"
}
set west_lane [[dict get $lanes 1] getBBox]
set east_lane [[dict get $lanes 2] getBBox]
set centre_x [expr {([flow::um [$west_lane xMax]] + [flow::um [$east_lane xMin]]) / 2.0}]
set centre_y [expr {($spine_low + $spine_high) / 2.0}]
set width [flow::snap_up [expr {$crossing_area / $block_density / $block_height}] $site]
set x1 [flow::snap_down [expr {$centre_x - $width - 10.0}] $site $core_x1]
set y1 [flow::snap_down [expr {$centre_y + 4.0}] $row $core_y1]
set region [odb::dbRegion_create [flow::block] crossings]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [flow::dbu $x1] [flow::dbu $y1] [flow::dbu [expr {$x1 + $width}]] [flow::dbu [expr {$y1 + $block_height}]]
set group [odb::dbGroup_create $region crossings]
foreach cell $crossing_members {
    $group addInst $cell
}
utl::info FLW 938 [format "Crossings at %.2f %.2f to %.2f %.2f um, %d cells" \
    $x1 $y1 [expr {$x1 + $width}] [expr {$y1 + $block_height}] [llength $crossing_members]]

# West edge, within the spine: clocks and resets at its middle, where the
# clock trunk starts, AHB-Lite below and scan above
set middle [expr {($spine_low + $spine_high) / 2.0}]
flow::place_edge_pins {core_clk fab_clk core_rst_n fab_rst_n scan_en test_mode} \
    west M4 [expr {$middle - 3.0}] [expr {$middle + 3.0}]
flow::place_edge_pins [flow::ports ahb_*] west M4 [expr {$spine_low + 2.0}] [expr {$middle - 5.0}]
flow::place_edge_pins [concat [flow::ports scan_in*] [flow::ports scan_out*]] \
    west M4 [expr {$middle + 5.0}] [expr {$spine_high - 2.0}]

# Every port must have a pin
set unplaced {}
foreach bterm [[flow::block] getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    flow::fail "ports without a pin: [lrange $unplaced 0 9]"
}
utl::info FLW 933 [format "Engine die %.2f x %.2f um, spine %.2f to %.2f um" \
    [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}] $spine_low $spine_high]
