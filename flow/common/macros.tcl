# Macro placement helpers

proc flow::master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        flow::fail "master $name not found"
    }
    return $master
}

proc flow::instances_of {master_name} {
    set found {}
    foreach inst [[flow::block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# Map each instance of a master to its role, taken from the first path
# element that matches the pattern (for example u_data3 gives data3).
proc flow::instance_roles {master_name pattern} {
    set roles [dict create]
    foreach inst [flow::instances_of $master_name] {
        set name [$inst getName]
        if {![regexp $pattern $name -> role]} {
            flow::fail "$master_name instance $name has no role in its name"
        }
        if {[dict exists $roles $role]} {
            flow::fail "two $master_name instances for $role"
        }
        dict set roles $role $inst
    }
    return $roles
}

# Place with the lower-left corner of the placed outline at x y (microns)
proc flow::place_fixed {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [flow::dbu $x] [flow::dbu $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] != [flow::dbu $x] || [$box yMin] != [flow::dbu $y]} {
        flow::fail "[$inst getName] did not land at $x $y"
    }
}

# Macros inside the core, on the manufacturing grid, apart from each other
proc flow::macro_problems {} {
    set block [flow::block]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set macros {}
    set problems {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        lappend macros $inst
        if {![$inst isPlaced]} {
            lappend problems "$name is not placed"
            continue
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend problems "$name is not fixed"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "$name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend problems "$name is off the manufacturing grid"
        }
    }
    set count [llength $macros]
    for {set i 0} {$i < $count} {incr i} {
        set a [[lindex $macros $i] getBBox]
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set b [[lindex $macros $j] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
        }
    }
    return $problems
}

# Layer of the first shape of a master terminal
proc flow::mterm_layer {mterm} {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL"} {
                return [$layer getName]
            }
        }
    }
    return ""
}

# Nudge a placed block up and right by less than a track, so that its pins on
# the vertical layer sit on the parent's tracks in x and those on the
# horizontal layer in y. Mirrored copies need this as much as upright ones.
proc flow::align_to_tracks {inst vertical horizontal} {
    set block [flow::block]
    set shift [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set layer [flow::mterm_layer [$iterm getMTerm]]
        if {$layer ni [list $vertical $horizontal] || [dict exists $shift $layer]} continue
        set grid [$block findTrackGrid [flow::layer $layer]]
        set box [$iterm getBBox]
        if {$layer eq $vertical} {
            set positions [$grid getGridX]
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        } else {
            set positions [$grid getGridY]
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set origin [lindex $positions 0]
        set pitch [expr {[lindex $positions 1] - $origin}]
        set offset [expr {($centre - $origin) % $pitch}]
        dict set shift $layer [expr {$offset ? $pitch - $offset : 0}]
    }
    if {![dict exists $shift $vertical] || ![dict exists $shift $horizontal]} {
        flow::fail "[$inst getName] has no pin on $vertical or $horizontal"
    }
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [dict get $shift $vertical]}] [expr {$y + [dict get $shift $horizontal]}]
    $inst setPlacementStatus $status
}

# Cells that placement or repair put inside a region join its group, so that
# legalisation, which admits only members there, keeps them where they are
proc flow::join_regions {} {
    set block [flow::block]
    foreach region [$block getRegions] {
        set groups [$region getGroups]
        if {[llength $groups] == 0} continue
        set group [lindex $groups 0]
        set boxes [$region getBoundaries]
        set joined 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || ![$inst isPlaced] || [$inst isFixed]} continue
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach boundary $boxes {
                if {$x >= [$boundary xMin] && $x <= [$boundary xMax] &&
                    $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
                    $group addInst $inst
                    incr joined
                    break
                }
            }
        }
        utl::info FLW 912 "[$region getName]: $joined more cells joined its group."
    }
}

# Global placement does not hold group members to their region: move each one
# that lies outside to the nearest point inside, keeping the other coordinate,
# and leave the spreading to legalisation.
proc flow::pull_into_regions {} {
    set block [flow::block]
    foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        set moved 0
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] {
                if {[$inst isFixed]} continue
                set cell [$inst getBBox]
                set width [expr {[$cell xMax] - [$cell xMin]}]
                set height [expr {[$cell yMax] - [$cell yMin]}]
                lassign [$inst getLocation] x y
                set new_x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
                set new_y [expr {min(max($y, [$box yMin]), [$box yMax] - $height)}]
                if {$new_x != $x || $new_y != $y} {
                    $inst setLocation $new_x $new_y
                    incr moved
                }
            }
        }
        utl::info FLW 913 "[$region getName]: $moved group cells moved into the region."
    }
}
