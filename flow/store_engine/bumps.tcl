# Bumps: VDD and VSS each on a 50 um grid, as M9 pins on the straps under
# them. Both rails share the rows, and the VSS columns sit half a pitch east
# of the VDD columns, so that each rail gets as many bumps as the other and
# is fed only where a bump would be. With the VSS rows half a pitch off
# instead, the 380 um die held one row fewer of VSS (112 bumps against 128),
# and VSS dropped 2.28% against 1.92% for VDD in the spread model (runs/r12).

source $::env(FLOW_LIB)/setup.tcl

set pitch $::env(BUMP_PITCH)
set size $::env(BUMP_SIZE)
set block [flow::block]
set layer [flow::layer M9]
lassign [flow::die] die_x1 die_y1 die_x2 die_y2

# Straps of a net on M9 as {x1 y1 x2 y2} in microns, west to east
proc flow::top_straps {net layer} {
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            lappend straps [list [flow::um [$box xMin]] [flow::um [$box yMin]] \
                                 [flow::um [$box xMax]] [flow::um [$box yMax]]]
        }
    }
    if {[llength $straps] == 0} {
        flow::fail "[$net getName] has no straps on [$layer getName]"
    }
    return [lsort -real -index 0 $straps]
}

# Every strap at least a pitch east of the last one taken, from the first at
# or east of start
proc flow::bump_columns {straps start pitch} {
    set taken {}
    set last -Inf
    foreach strap $straps {
        set x [lindex $strap 0]
        if {$x < $start - 1e-6 || $x < $last + $pitch - 1e-6} continue
        lappend taken $strap
        set last $x
    }
    return $taken
}

# Rows of bumps, centred on the die with the whole bump inside it
set low [expr {$die_y1 + $size / 2.0 + 1.0}]
set high [expr {$die_y2 - $size / 2.0 - 1.0}]
set count [expr {int(floor(($high - $low) / $pitch)) + 1}]
set first_row [expr {($die_y1 + $die_y2 - ($count - 1) * $pitch) / 2.0}]
set rows {}
for {set k 0} {$k < $count} {incr k} {
    lappend rows [expr {$first_row + $k * $pitch}]
}
set vdd_rows $rows
set vss_rows $rows

set vdd_straps [flow::top_straps [$block findNet VDD] $layer]
set vss_straps [flow::top_straps [$block findNet VSS] $layer]
set vdd_columns [flow::bump_columns $vdd_straps -Inf $pitch]
set vss_columns [flow::bump_columns $vss_straps [expr {[lindex $vdd_columns 0 0] + $pitch / 2.0}] $pitch]

foreach {net_name columns rows} [list VDD $vdd_columns $vdd_rows VSS $vss_columns $vss_rows] {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    set count 0
    foreach strap $columns {
        lassign $strap x1 y1 x2 y2
        foreach y $rows {
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $layer [flow::dbu $x1] [flow::dbu [expr {max($y1, $y - $size / 2.0)}]] \
                [flow::dbu $x2] [flow::dbu [expr {min($y2, $y + $size / 2.0)}]]
            $pin setPlacementStatus FIRM
            incr count
        }
    }
    utl::info FLW 950 [format "%s: %d bumps in %d columns from x %.2f, rows from y %.2f" \
        $net_name $count [llength $columns] [lindex $columns 0 0] [lindex $rows 0]]
}
