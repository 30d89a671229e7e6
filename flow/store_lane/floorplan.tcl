# Lane floorplan: scan flops, staging macros, pins and M6 bands.
# Runs after the outline is set from the synthesised area.

source $::env(FLOW_LIB)/setup.tcl

flow::scan_swap $flow::scan_enable

# Reset-gated outputs
# The synchronised reset reaches thousands of pins through a deep buffer tree,
# and the AND gates that hold the lane's valid and ready outputs low in reset
# sat at its far end, about 90 ps late on output paths that had 300 ps. A copy
# of the reset's last gate drives those gates alone.
set reset [[flow::block] findNet $flow::reset_net]
set reset_driver ""
foreach iterm [$reset getITerms] {
    if {[$iterm isOutputSignal]} {
        set reset_driver [$iterm getInst]
    }
}
if {$reset_driver eq ""} {
    flow::fail "$flow::reset_net has no driving cell"
}
set reset_copy [odb::dbInst_create [flow::block] [$reset_driver getMaster] [$reset_driver getName]_gates]
set gate_reset [odb::dbNet_create [flow::block] ${flow::reset_net}_gates]
foreach iterm [$reset_driver getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
    set net [expr {[$iterm isOutputSignal] ? $gate_reset : [$iterm getNet]}]
    [$reset_copy findITerm [[$iterm getMTerm] getName]] connect $net
}
foreach port $flow::reset_gated_outputs {
    set gate ""
    foreach iterm [[[[flow::block] findBTerm $port] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    set moved 0
    if {$gate ne ""} {
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] eq $reset} {
                $iterm disconnect
                $iterm connect $gate_reset
                incr moved
            }
        }
    }
    if {$moved != 1} {
        flow::fail "$port is not driven by a gate with one input on $flow::reset_net"
    }
}
utl::info FLW 936 "[llength $flow::reset_gated_outputs] reset-gated outputs on a copy of [$reset_driver getName]"

lassign [flow::core] core_x1 core_y1 core_x2 core_y2
set width [expr {$core_x2 - $core_x1}]
set height [expr {$core_y2 - $core_y1}]
utl::info FLW 930 [format "Lane core %.3f x %.3f um" $width $height]

# Staging macros
# Three columns of facing pairs, each pair with its pins across a channel.
# Column 2 holds the metadata pair in its lower tier; its upper tier is left
# to the operation table.
set macro [flow::master $flow::staging_master]
set macro_width [flow::um [$macro getWidth]]
set macro_height [flow::um [$macro getHeight]]
set site_master [[lindex [[flow::block] getRows] 0] getSite]
set site [flow::um [$site_master getWidth]]
set row [flow::um [$site_master getHeight]]

# Macro rows land on standard cell rows and put the macro pins on M4 tracks
lassign [flow::die] die_x1 die_y1 die_x2 die_y2
set pitch_y [expr {$row * 8}]
set tier_low [flow::snap_down [expr {($core_y1 + $core_y2) / 2.0 - $macro_height}] $pitch_y $die_y1]
set tier_high [flow::snap_up [expr {$tier_low + $macro_height}] $pitch_y $die_y1]

set roles [flow::instance_roles $flow::staging_master $flow::staging_role]
set columns {
    {{data0 data4} {data1 data5}}
    {{data2 data6} {data3 data7}}
    {{meta0 meta1}}
}
set x $core_x1
set column_edges {}
foreach column $columns {
    set left $x
    set right [flow::snap_up [expr {$left + $macro_width + $flow::pin_channel}] $site $core_x1]
    foreach pair $column tier [list $tier_low $tier_high] {
        if {$pair eq ""} continue
        lassign $pair west east
        flow::place_fixed [dict get $roles $west] $left $tier MY
        flow::place_fixed [dict get $roles $east] $right $tier R0
    }
    set x [flow::snap_up [expr {$right + $macro_width}] $site $core_x1]
    lappend column_edges [list $left $x]
}
set band_top [expr {$tier_high + $macro_height}]
utl::info FLW 931 [format "Macro band %.2f to %.2f um, macro columns end at %.2f um" \
    $tier_low $band_top $x]

# Pins
# SM side on the south edge: responses under the data columns, where the
# crossbar is, and commands, requests and completions under the metadata
# column and the walker.
lassign [lindex $column_edges 0] data_west
lassign [lindex $column_edges 1] data_east_start data_east
lassign [lindex $column_edges 2] meta_west meta_east
flow::place_edge_pins [flow::ports sm_rsp_*] south M5 $data_west $data_east
flow::place_edge_pins [concat [flow::ports sm_cmd_*] [flow::ports sm_req_*] [flow::ports sm_bar_*]] \
    south M5 $meta_west $core_x2

# Spine side on the north edge: the L2 link toward the east over the data and
# metadata columns, tracker, configuration and errors above the walker.
flow::place_edge_pins [flow::ports l2_*] north M5 $data_east_start $meta_east
flow::place_edge_pins [concat [flow::ports trk_*] [flow::ports cfg_*] [flow::ports err_*]] \
    north M5 $meta_east $core_x2

# Clock, reset and test on the west edge, above the macros, where M4 is free
flow::place_edge_pins [concat {core_clk core_rst_n scan_en test_mode} \
    [flow::ports scan_in*] [flow::ports scan_out*]] west M4 [expr {$band_top + 1.0}] $core_y2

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

# M6 bands across the whole lane
set bands [flow::lane_bands [expr {$die_y2 - $die_y1}]]
flow::block_bands $bands $die_x1 $die_x2
set reserved 0.0
foreach band $bands {
    set reserved [expr {$reserved + [lindex $band 1] - [lindex $band 0]}]
}
utl::info FLW 932 [format "%d M6 bands, %.1f%% of the lane height" \
    [llength $bands] [expr {100.0 * $reserved / ($die_y2 - $die_y1)}]]
