# Timing view of a placed block at one corner, and its abstract. Each corner
# is written in a session of its own: with several corners loaded, every view
# gets the slow corner's clock-to-output.

source $::env(SCRIPTS_DIR)/util.tcl


namespace eval flow {}

# The clock-to-output tables of a timing model given as its lines: for each
# values line of a cell_rise or cell_fall table in a rising_edge arc, a list
# of its line index, pin and rise or fall. The scan outputs' combinational
# arcs from scan_en are not among them.
proc flow::view_delay_lines {lines} {
    set found {}
    set pin ""
    set table ""
    set edge_arc 0
    set index -1
    foreach line $lines {
        incr index
        if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin_name]} {
            set pin $pin_name
        } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
            set edge_arc 0
        } elseif {[regexp {^\s*timing_type\s*:\s*rising_edge\s*;} $line]} {
            set edge_arc 1
        } elseif {$edge_arc && [regexp {^\s*(cell_rise|cell_fall)\(} $line -> kind]} {
            set table [expr {$kind eq "cell_rise" ? "rise" : "fall"}]
        } elseif {$table ne "" && [regexp {^\s*values\("[^"]*"\);} $line]} {
            lappend found [list $index $pin $table]
            set table ""
        } elseif {$table ne "" && [regexp {^\s*values\(} $line]} {
            error "views: a clock-to-output table for $pin spans lines, which the view steps do not read"
        } elseif {[regexp {^\s*(rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line]} {
            set table ""
        }
    }
    return $found
}

proc flow::view_read_lines {file_name} {
    set file [open $file_name]
    set lines [split [read $file] \n]
    close $file
    return $lines
}

proc flow::view_write_lines {file_name lines} {
    set file [open $file_name w]
    puts -nonewline $file [join $lines \n]
    close $file
}

# Arrival at the end of a path
proc flow::view_arrival {path_end} {
    return [get_property [lindex [get_property $path_end points] end] arrival]
}

# The view's clock-to-output arcs moved from the longest path to the
# shortest: for each output, the shortest path's arrival at the port less the
# longest path's, both from the block's registers and for a rising and a
# falling output apart, is added to every value of the arc's cell_rise or
# cell_fall table. Outputs that no path from a register reaches keep their
# arcs.
proc flow::view_hold_arcs {view} {
    # Four searches, each path read at once, since a search frees the paths
    # of the one before it
    set registers [all_registers]
    set outputs [all_outputs]
    set arrivals [dict create]
    foreach edge {rise fall} {
        foreach delay {max min} {
            foreach path_end [find_timing_paths -path_delay $delay -from $registers -${edge}_to $outputs \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30 -slack_min -1e30] {
                dict set arrivals [get_full_name [get_property $path_end endpoint]] $edge $delay \
                    [flow::view_arrival $path_end]
            }
        }
    }
    set shifts [dict create]
    dict for {name edges} $arrivals {
        dict for {edge pair} $edges {
            if {![dict exists $pair max] || ![dict exists $pair min]} continue
            set shift [expr {[dict get $pair min] - [dict get $pair max]}]
            if {$shift > 0.0} {
                error "views: $name $edge: the shortest path arrives after the longest"
            }
            dict set shifts $name $edge $shift
        }
    }
    if {[dict size $shifts] == 0} {
        error "views: no output of $view has a path from a register, so no hold arc was written"
    }
    set lines [flow::view_read_lines $view]
    set moved 0
    set largest 0.0
    foreach entry [flow::view_delay_lines $lines] {
        lassign $entry index pin table
        if {![dict exists $shifts $pin $table]} continue
        set shift [dict get $shifts $pin $table]
        regexp {^(\s*values\(")([^"]*)("\);.*)$} [lindex $lines $index] -> head numbers tail
        set values [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $shift}]}]
        lset lines $index "$head[join $values ,]$tail"
        incr moved
        set largest [expr {min($largest, $shift)}]
    }
    if {$moved == 0} {
        error "views: no clock-to-output table of $view matched its outputs"
    }
    flow::view_write_lines $view $lines
    utl::info FLW 991 [format "Hold view: %d clock-to-output tables of %d outputs moved to the shortest path, by up to %.1f ps" \
        $moved [dict size $shifts] [expr {-$largest}]]
}

# The constraints set global variables of their own, so this script keeps its
# own inside a procedure.
proc write_views {} {
    set corner $::env(VIEW_CORNER)
    set design $::env(DESIGN_NAME)
    set view_folder $::env(RESULTS_DIR)/views
    file mkdir $view_folder

    # The platform names no typical list for the flow, so it is made here
    if {$corner eq "typical"} {
        set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
    } else {
        set libs $::env([string toupper $corner]_LIB_FILES)
    }
    foreach lib $libs {
        read_liberty $lib
    }
    read_db $::env(VIEW_ODB)
    set routed [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]

    # The constraints as committed, read with the view switch that leaves the
    # clock port without a driving cell
    if {$routed} {
        set ::clock_tree_built 1
    }
    read_sdc $::env(SDC_FILE)
    if {$routed} {
        read_spef $::env(VIEW_SPEF)
        set_propagated_clock [all_clocks]
    } else {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement
    }

    # The top balances the block's insertion delay itself
    set_clock_latency -source 0 [all_clocks]
    set view $view_folder/${design}_$corner.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $view

    # The fast view is the top's hold view. write_timing_model gives each
    # output one clock-to-output arc, the longest path's, and the top times
    # hold with it too: on run 33's top the fast view gave lane 5's
    # trk_total_valid 294.8 ps (falling) where the lane's shortest path
    # takes about 206 ps, and the top's hold
    # check at tracker 5 read +59.9 ps where flat timing of both levels read
    # -14.8 ps (runs/r33). Each output's arcs here move by its shortest
    # path's arrival less its longest, so that the fast
    # view times hold as the lane does; setup at FF, with over 190 ps to
    # spare on run 33, is then read on the shortest paths too, and the slow
    # and typical views keep the longest.
    if {$corner eq "fast"} {
        # write_timing_model writes the arcs without the block's derates
        # (the slow view came out the same byte for byte with the derates
        # unset), so the paths are measured without them too
        unset_timing_derate
        flow::view_hold_arcs $view
    }

    # Every pin of the view takes the cells' own slew limit, 320 ps at each
    # corner. write_timing_model gives the block's pins none, so neither the
    # top's repair nor the sign-off command's electrical check saw the top's
    # slow edges into a lane: on run 22's final database lane 2's l2_credit
    # read 694.6 ps at SS, against the 320 ps of the cells behind the pin
    # (runs/r26).
    set file [open $view]
    set text [read $file]
    close $file
    # The library's default serves the output pins; the timer takes none for
    # an input pin, which gets a limit of its own
    if {[regsub {(\n\s*time_unit\s*:\s*"1ps"\s*;[^\n]*\n)} $text "\\1  default_max_transition : 320;\n" text] != 1} {
        error "views: no time unit of 1 ps in $view, so no slew limit was written"
    }
    if {[regsub -all {(\n(\s*)direction\s*:\s*input\s*;)} $text "\\1\n\\2max_transition : 320;" text] == 0} {
        error "views: no input pin in $view, so no slew limit was written"
    }
    set file [open $view w]
    puts -nonewline $file $text
    close $file

    # Before the block has a clock tree, the model's arcs take the clock as ideal
    # but its clock tree paths report the unbuffered clock net (some 5,000 pins)
    # as nanoseconds of insertion delay, which the top would then subtract from
    # every lane path. Those groups are dropped until the tree is built.
    if {[string match 3_* [file tail $::env(VIEW_ODB)]]} {
        set file [open $view]
        set kept {}
        set group {}
        set depth 0
        foreach line [split [read $file] \n] {
            if {$depth == 0 && [regexp {^\s*timing\(\) \{} $line]} {
                set group [list $line]
                set depth 1
                continue
            }
            if {$depth > 0} {
                lappend group $line
                incr depth [regexp -all {\{} $line]
                incr depth -[regexp -all {\}} $line]
                if {$depth == 0 && ![regexp {_clock_tree_path;} [join $group \n]]} {
                    lappend kept {*}$group
                }
                continue
            }
            lappend kept $line
        }
        close $file
        set file [open $view w]
        puts -nonewline $file [join $kept \n]
        close $file
    }

    if {$corner eq "slow"} {
        # Abstract with every used layer obstructed, except the M6 bands, which stay
        # open for the buses that cross the engine
        source $::env(FLOW_LIB)/setup.tcl
        write_abstract_lef -bloat_occupied_layers $view_folder/$design.lef
        set bands [flow::band_obstructions]
        lassign [flow::die] die_x1 die_y1 die_x2 die_y2
        set open_rects {}
        set low $die_y1
        foreach band $bands {
            lappend open_rects [list $low [lindex $band 0]]
            set low [lindex $band 1]
        }
        lappend open_rects [list $low $die_y2]
        set rects ""
        foreach interval $open_rects {
            lassign $interval y1 y2
            append rects [format "     RECT  %.3f %.3f %.3f %.3f ;\n" 0 [expr {$y1 - $die_y1}] \
                [expr {$die_x2 - $die_x1}] [expr {$y2 - $die_y1}]]
        }
        set file [open $view_folder/$design.lef]
        set text [read $file]
        close $file
        set pattern {(\n    LAYER M6 ;\n)     RECT [^\n]*\n}
        if {[regsub $pattern $text "\\1$rects" text] != 1} {
            flow::fail "no single M6 obstruction in $view_folder/$design.lef"
        }
        set file [open $view_folder/$design.lef w]
        puts -nonewline $file $text
        close $file
    }
}

write_views
