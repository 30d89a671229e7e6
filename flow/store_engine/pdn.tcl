# Engine supply grid: rails and M5/M6 straps for the spine's cells, M7 across
# everything, M8 and M9 for the supply. M6 straps that would enter a band are
# left out, and the lanes join through their M6 pins. The supplies enter at
# the bumps (bumps.tcl), so the straps are no pins.

source $::env(FLOW_LIB)/setup.tcl

# The channels between the lanes of a row take no standard cell: their rows
# go, with the end caps and taps on them. Reached only along its channel, a
# repeater there made the router take its nets round the lanes (run 9: 889
# cells in the six channels, and the worst path crossed two of them).
set lanes [flow::instance_roles $flow::lane_master $flow::lane_role]
set channels {}
foreach first {0 1 2 4 5 6} {
    set west [[dict get $lanes $first] getBBox]
    set east [[dict get $lanes [expr {$first + 1}]] getBBox]
    lappend channels [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
}
proc flow::in_channel {box channels} {
    foreach channel $channels {
        lassign $channel x1 y1 x2 y2
        if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
            return 1
        }
    }
    return 0
}
set removed_rows 0
foreach row [[flow::block] getRows] {
    if {[flow::in_channel [$row getBBox] $channels]} {
        odb::dbRow_destroy $row
        incr removed_rows
    }
}
set removed_cells 0
foreach inst [[flow::block] getInsts] {
    if {![[$inst getMaster] isBlock] && [flow::in_channel [$inst getBBox] $channels]} {
        odb::dbInst_destroy $inst
        incr removed_cells
    }
}
utl::info FLW 935 "Lane channels: $removed_rows rows and $removed_cells end caps and taps removed"

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name engine -voltage_domains CORE
add_pdn_stripe -grid engine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps every 2.7 um: at 5.4 um the spine's rails and lower straps took
# 7.6 mV of the cells' drop, and at 2.7 um 3.9 mV (runs/r12)
add_pdn_stripe -grid engine -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid engine -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid engine -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
# VDD and VSS alternate every 3.125 um on M8 and M9, a pitch that divides the
# bumps' 50 um. The straps stay under the 1.805 um width at which the deck asks
# for two cuts, and the lanes' current then reaches a bump over many of them.
add_pdn_stripe -grid engine -layer M8 -width 1.8 -spacing 1.325 -pitch 6.25 -offset 2.0
add_pdn_stripe -grid engine -layer M9 -width 1.8 -spacing 1.325 -pitch 6.25 -offset 2.0
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}
add_pdn_connect -grid engine -layers {M5 M6}
# Wider cut pitches keep V6 and V8 within the deck's spacing
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid engine -layers {M7 M8}
add_pdn_connect -grid engine -layers {M8 M9} -cut_pitch 0.114

# Lanes: the M7 straps land on their M6 pins
define_pdn_grid -name lanes -macro -cells $flow::lane_master -voltage_domains CORE \
    -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
