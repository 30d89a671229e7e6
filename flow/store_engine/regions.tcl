# Lifting and restoring the east column's regions

# Declared without a value: each hook sources this file again, and the
# regions lifted by an earlier hook of the same session must survive that.
namespace eval flow {
    variable lifted_regions
}

# The east column's regions admit only their group's members, so legalising
# after the tree builder would push its buffers out of the column. The
# regions are lifted for the tree and restored after it, and the cells then
# inside join the groups (flow::join_regions).
proc flow::lift_regions {} {
    variable lifted_regions
    set block [flow::block]
    set lifted_regions {}
    foreach region [$block getRegions] {
        set boxes {}
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set groups {}
        foreach group [$region getGroups] {
            set members {}
            foreach inst [$group getInsts] {
                lappend members [$inst getName]
            }
            lappend groups [$group getName] $members
            odb::dbGroup_destroy $group
        }
        lappend lifted_regions [list [$region getName] [$region getRegionType] $boxes $groups]
        odb::dbRegion_destroy $region
    }
    if {[llength $lifted_regions] == 0} {
        flow::fail "no regions to lift"
    }
    utl::info FLW 942 "[llength $lifted_regions] regions lifted"
}

proc flow::restore_regions {} {
    variable lifted_regions
    if {![info exists lifted_regions] || [llength $lifted_regions] == 0} {
        flow::fail "no lifted regions to restore"
    }
    set block [flow::block]
    foreach entry $lifted_regions {
        lassign $entry name type boxes groups
        set region [odb::dbRegion_create $block $name]
        $region setRegionType $type
        foreach box $boxes {
            odb::dbBox_create $region {*}$box
        }
        foreach {group_name members} $groups {
            set group [odb::dbGroup_create $region $group_name]
            foreach member $members {
                set inst [$block findInst $member]
                if {$inst ne "NULL"} {
                    $group addInst $inst
                }
            }
        }
    }
    utl::info FLW 947 "[llength $lifted_regions] regions restored"
    set lifted_regions {}
}

# Repair places its buffers along the nets' routes, some of them over the
# lanes, where the top has no rows; the nearest free row can then lie beyond
# the legaliser's reach (DPL-0036). Each movable cell over a lane goes to the
# lane's nearest edge first, so that legalisation starts beside its rows.
proc flow::move_off_lanes {} {
    set block [flow::block]
    set lanes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend lanes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $lanes] == 0} {
        flow::fail "no lanes found to keep cells off"
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || ![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set w [expr {[$box xMax] - [$box xMin]}]
        set h [expr {[$box yMax] - [$box yMin]}]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach lane $lanes {
            lassign $lane x1 y1 x2 y2
            if {$cx <= $x1 || $cx >= $x2 || $cy <= $y1 || $cy >= $y2} continue
            # Distance to each edge; the cell goes just outside the nearest
            set options [list \
                [list [expr {$cx - $x1}] [expr {$x1 - $w}] [$box yMin]] \
                [list [expr {$x2 - $cx}] $x2 [$box yMin]] \
                [list [expr {$cy - $y1}] [$box xMin] [expr {$y1 - $h}]] \
                [list [expr {$y2 - $cy}] [$box xMin] $y2]]
            lassign [lindex [lsort -integer -index 0 $options] 0] distance x y
            $inst setLocation $x $y
            incr moved
            break
        }
    }
    utl::info FLW 949 "$moved cells moved off the lanes ahead of legalisation"
}
