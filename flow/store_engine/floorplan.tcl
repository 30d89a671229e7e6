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

# East column
# The L2 retiming registers of each lane, with its credit and ack registers,
# stay in the stretch of the east column beside that lane's pins, so that the
# lane-to-port path is split where the plan puts it. The stretches tile the
# column and their edges lie on the site and row grid.
set east_box [[dict get $lanes 3] getBBox]
lassign [flow::core] core_x1 core_y1 core_x2 core_y2
set site_master [[lindex [[flow::block] getRows] 0] getSite]
set site [flow::um [$site_master getWidth]]
set row [flow::um [$site_master getHeight]]
set east_x [flow::snap_up [expr {[flow::um [$east_box xMax]] + 2.0}] $site $core_x1]
set east_x2 [flow::snap_down $core_x2 $site $core_x1]
set edges [list $core_y1]
for {set k 1} {$k < 8} {incr k} {
    set below [flow::pin_span [flow::ports l2x[lindex $east_order [expr {$k - 1}]]_*]]
    set above [flow::pin_span [flow::ports l2x[lindex $east_order $k]_*]]
    set middle [expr {([lindex $below 1] + [lindex $above 0]) / 2.0}]
    lappend edges [flow::snap_down $middle $row $core_y1]
}
lappend edges [flow::snap_down $core_y2 $row $core_y1]
for {set k 0} {$k < 8} {incr k} {
    set index [lindex $east_order $k]
    set name east_lane$index
    set region [odb::dbRegion_create [flow::block] $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [flow::dbu $east_x] [flow::dbu [lindex $edges $k]] \
        [flow::dbu $east_x2] [flow::dbu [lindex $edges [expr {$k + 1}]]]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [[flow::block] getInsts] {
        if {[string match u_l2_retime$index/* [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    utl::info FLW 934 [format "East column stretch %d, %.2f to %.2f um, holds %d cells" \
        $index [lindex $edges $k] [lindex $edges [expr {$k + 1}]] $members]
}

# West edge, within the spine: clocks and resets at its middle, where the
# clock trunk starts, AHB-Lite below and scan above
set spine_low [expr {$south_y + $lane_height}]
set spine_high $north_y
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
