# Before detailed routing: M7 halo strips beside the lanes' east and west
# edges.
# The floorplan's strips (floorplan.tcl) block M1 to M6 just outside each
# lane, but M7 stays free over the lanes. In run 32 the router ran net30554
# up lane 7's east edge on M7 inside that strip, dropped to M6 there on its
# way to M5 further east, and left one M6 short against the strip (766.07 to
# 766.17 um, y 262.40 um); the route stage's repair met the same marker
# (runs/r30). With M7 blocked in the east and west strips, no via can land on
# M6 inside them: M5 is blocked there too, and M6 wires are blocked across
# them. The north and south edges keep M7 free, since the buses over the lanes
# cross them on M7.
# The strips are added here rather than in the floorplan: the supply straps
# exist by now, and each strip leaves their columns (and spacing) open.

source $::env(FLOW_LIB)/setup.tcl

proc flow::lane_m7_halos {} {
    # Width of the floorplan's strips
    set halo 0.3
    set layer [flow::layer M7]
    set spacing [flow::um [$layer getSpacing]]
    set lanes [flow::instance_roles $flow::lane_master $flow::lane_role]

    # M7 supply straps as {x1 y1 x2 y2}
    set straps {}
    foreach net [[flow::block] getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                lappend straps [flow::rect_um $box]
            }
        }
    }
    if {[llength $straps] == 0} {
        flow::fail "M7 halos: no M7 supply strap found"
    }

    set count 0
    set cut 0
    dict for {index inst} $lanes {
        lassign [flow::rect_um [$inst getBBox]] x1 y1 x2 y2
        set sy1 [expr {$y1 - $halo}]
        set sy2 [expr {$y2 + $halo}]
        foreach {sx1 sx2} [list [expr {$x1 - $halo}] $x1 $x2 [expr {$x2 + $halo}]] {
            # The strip less each strap that crosses it, with its spacing
            set pieces [list [list $sx1 $sx2]]
            foreach strap $straps {
                lassign $strap bx1 by1 bx2 by2
                if {$by2 <= $sy1 || $by1 >= $sy2} continue
                set low [expr {$bx1 - $spacing}]
                set high [expr {$bx2 + $spacing}]
                set kept {}
                foreach piece $pieces {
                    lassign $piece px1 px2
                    if {$high <= $px1 || $low >= $px2} {
                        lappend kept $piece
                        continue
                    }
                    incr cut
                    if {$low > $px1} {
                        lappend kept [list $px1 $low]
                    }
                    if {$high < $px2} {
                        lappend kept [list $high $px2]
                    }
                }
                set pieces $kept
            }
            foreach piece $pieces {
                lassign $piece px1 px2
                odb::dbObstruction_create [flow::block] $layer \
                    [flow::dbu $px1] [flow::dbu $sy1] [flow::dbu $px2] [flow::dbu $sy2]
                incr count
            }
        }
    }
    if {$count == 0} {
        flow::fail "M7 halos: no strip made"
    }
    utl::info FLW 988 "$count M7 halo strips of up to $halo um beside the lanes' east and west edges, $cut cut by a supply strap"
}

flow::lane_m7_halos
