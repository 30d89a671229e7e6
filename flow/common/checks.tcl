# Checks that stop the flow

# Warnings and errors in a captured log
proc flow::log_problems {text} {
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\[WARNING|\[ERROR|Warning:|Error:)} $line]} {
            lappend found [string trim $line]
        }
    }
    return $found
}

# Run a command, echo its output and return the warnings and errors it gave.
# A Tcl error counts as one more.
proc flow::quiet_run {command} {
    utl::teeStringBegin
    set failed [catch {uplevel #0 $command} message]
    set text [utl::teeStringEnd]
    set found [flow::log_problems $text]
    if {$failed} {
        lappend found "Error: $message"
    }
    return $found
}

# Supply pins of every instance on a supply net of their own kind
proc flow::supply_problems {} {
    set problems {}
    foreach inst [[flow::block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
            } elseif {[$net getSigType] ne $type} {
                lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
            }
        }
    }
    return $problems
}

# Supply shapes on the band layer that reach into a band
proc flow::band_strap_problems {} {
    variable band_layer
    set bands [flow::band_obstructions]
    if {[llength $bands] == 0} {
        return [list "no $band_layer bands in the block"]
    }
    set problems {}
    foreach net [[flow::block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$box getTechVia]
                    }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$box getTechLayer] getName]]
                }
                if {$band_layer ni $layers} continue
                set y1 [flow::um [$box yMin]]
                set y2 [flow::um [$box yMax]]
                foreach band $bands {
                    lassign $band low high
                    if {$y1 < $high && $y2 > $low} {
                        lappend problems "[$net getName] on $layers at y $y1 to $y2 lies in the band $low to $high"
                        break
                    }
                }
            }
        }
    }
    return $problems
}

proc flow::report_problems {title problems} {
    set count [llength $problems]
    foreach problem [lrange $problems 0 19] {
        puts "  $problem"
    }
    if {$count > 20} {
        puts "  ... and [expr {$count - 20}] more"
    }
    puts [format "%-40s %s" $title [expr {$count ? "FAIL ($count)" : "ok"}]]
    return $count
}
