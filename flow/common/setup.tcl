# Flow library, sourced by every hook of both levels

namespace eval flow {
    variable library [file dirname [file normalize [info script]]]
}

# Units
proc flow::block {} {
    return [ord::get_db_block]
}

proc flow::dbu {microns} {
    return [expr {round($microns * [[flow::block] getDbUnitsPerMicron])}]
}

proc flow::um {dbu} {
    return [expr {double($dbu) / [[flow::block] getDbUnitsPerMicron]}]
}

proc flow::fail {message} {
    utl::error FLW 901 $message
}

proc flow::layer {name} {
    set layer [[[ord::get_db] getTech] findLayer $name]
    if {$layer eq "NULL"} {
        flow::fail "layer $name not found"
    }
    return $layer
}

# Core and die as {x1 y1 x2 y2} in microns
proc flow::rect_um {rect} {
    return [list [flow::um [$rect xMin]] [flow::um [$rect yMin]] \
                [flow::um [$rect xMax]] [flow::um [$rect yMax]]]
}

proc flow::die {} {
    return [flow::rect_um [[flow::block] getDieArea]]
}

proc flow::core {} {
    return [flow::rect_um [[flow::block] getCoreArea]]
}

# Round up to a multiple of step, relative to origin
proc flow::snap_up {value step {origin 0.0}} {
    set count [expr {ceil(($value - $origin) / $step - 1e-6)}]
    return [expr {$origin + $count * $step}]
}

proc flow::snap_down {value step {origin 0.0}} {
    set count [expr {floor(($value - $origin) / $step + 1e-6)}]
    return [expr {$origin + $count * $step}]
}

# Block terminals whose names match a glob, in bus order
proc flow::ports {pattern} {
    set found {}
    foreach bterm [[flow::block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            lappend found $name
        }
    }
    return [lsort -command flow::compare_bits $found]
}

proc flow::compare_bits {a b} {
    set bus_a $a
    set bus_b $b
    set bit_a -1
    set bit_b -1
    regexp {^(.*)\[(\d+)\]$} $a -> bus_a bit_a
    regexp {^(.*)\[(\d+)\]$} $b -> bus_b bit_b
    if {$bus_a ne $bus_b} {
        return [string compare $bus_a $bus_b]
    }
    return [expr {$bit_a - $bit_b}]
}

foreach part {bands macros pins scan checks clocks} {
    source $flow::library/$part.tcl
}
unset part

source $::env(DESIGN_FLOW_DIR)/setup.tcl
