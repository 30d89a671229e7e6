# M6 bands of a level's abstract: CHECK_DB=FILE.odb ABSTRACT_LEF=FILE.lef openroad -exit scripts/check_abstract.tcl

set checks 0
set failures 0

proc verdict {name passed text} {
    global checks failures
    incr checks
    if {$passed} {
        puts "PASS  $name: $text"
    } else {
        puts "FAIL  $name: $text"
        incr failures
    }
}

# A count, with the first few items
proc some {items {count 3}} {
    if {![llength $items]} {
        return 0
    }
    set shown [lrange $items 0 [expr {$count - 1}]]
    if {[llength $items] > $count} {
        lappend shown "and [expr {[llength $items] - $count}] more"
    }
    return "[llength $items] ([join $shown ", "])"
}

# Inputs
foreach name {CHECK_DB ABSTRACT_LEF} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        puts "FAIL  input: set $name to a readable file"
        exit 2
    }
}
if {[catch {read_db $::env(CHECK_DB)} message]} {
    puts "FAIL  database: $message"
    exit 2
}
set block [ord::get_db_block]
set design [$block getName]
set dbu_per_um [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu_per_um}]
set height [expr {double([$die dy]) / $dbu_per_um}]
puts "check_abstract: $design from $::env(CHECK_DB) and $::env(ABSTRACT_LEF)"

# Bands: M6 obstructions across the whole die, in microns from its south edge
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ne "M6"} continue
    if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} continue
    lappend bands [list [expr {double([$box yMin] - [$die yMin]) / $dbu_per_um}] \
                        [expr {double([$box yMax] - [$die yMin]) / $dbu_per_um}]]
}
set bands [lsort -unique -real -index 0 $bands]
set banded 0.0
foreach band $bands {
    set banded [expr {$banded + [lindex $band 1] - [lindex $band 0]}]
}
verdict bands [expr {[llength $bands] > 0}] [format "%d die-wide M6 bands in the database, %.2f of %.2f um of height" \
    [llength $bands] $banded $height]

# The abstract's outline and its M6 rectangles, pins and obstructions alike
set channel [open $::env(ABSTRACT_LEF)]
set lines [split [read $channel] "\n"]
close $channel
set macro ""
set size {}
set section ""
set layer ""
set m6_rects {}
foreach line $lines {
    set line [string trim $line]
    if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
        set macro $name
    } elseif {[regexp {^SIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)} $line -> x y]} {
        set size [list $x $y]
    } elseif {[regexp {^PIN\s+(\S+)} $line -> name]} {
        set section "pin $name"
    } elseif {$line eq "OBS"} {
        set section obstruction
    } elseif {[regexp {^LAYER\s+(\S+)} $line -> name]} {
        set layer $name
    } elseif {[regexp {^RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> x0 y0 x1 y1]} {
        if {$layer eq "M6"} {
            lappend m6_rects [list $section [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
        }
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $section eq "pin $name"} {
        set section ""
    }
}

set outline_ok [expr {$macro eq $design && [llength $size] == 2 \
    && abs([lindex $size 0] - $width) < 0.002 && abs([lindex $size 1] - $height) < 0.002}]
verdict outline $outline_ok [format "MACRO %s SIZE %s against %s at %.3f x %.3f um" \
    [expr {$macro eq "" ? "none" : $macro}] [expr {[llength $size] ? [join $size " BY "] : "none"}] $design $width $height]

# Every band open on M6 from the west edge to the east edge. The view rounds
# its rectangles to 1 nm, so a shape that only touches a band edge is allowed.
set tolerance 0.001
set inside {}
foreach rect $m6_rects {
    lassign $rect section x0 y0 x1 y1
    foreach band $bands {
        lassign $band low high
        if {$y0 < $high - $tolerance && $low + $tolerance < $y1} {
            lappend inside [format "%s at y %.3f to %.3f" $section $y0 $y1]
            break
        }
    }
}
verdict bands_open [expr {[llength $bands] && ![llength $inside]}] \
    "M6 shapes of the abstract inside a band: [some $inside]"

# Between the bands, M6 stays obstructed over the whole width
set gaps {}
set low 0.0
foreach band $bands {
    lappend gaps [list $low [lindex $band 0]]
    set low [lindex $band 1]
}
lappend gaps [list $low $height]
set uncovered {}
foreach gap $gaps {
    lassign $gap low high
    if {$high - $low <= $tolerance} continue
    set covered 0
    foreach rect $m6_rects {
        lassign $rect section x0 y0 x1 y1
        if {$section eq "obstruction" && $x0 <= $tolerance && $x1 >= $width - $tolerance
            && $y0 <= $low + $tolerance && $y1 >= $high - $tolerance} {
            set covered 1
            break
        }
    }
    if {!$covered} {
        lappend uncovered [format "y %.3f to %.3f" $low $high]
    }
}
verdict m6_obstructed [expr {![llength $uncovered]}] \
    "stretches between the bands not obstructed across the width: [some $uncovered] of [llength $gaps]"

puts "check_abstract: $design: [expr {$checks - $failures}] of $checks checks passed"
exit [expr {$failures ? 1 : 0}]
