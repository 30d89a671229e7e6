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

# Input checks of the view, measured on the block
#
# write_timing_model gives each input one setup and one hold value for each
# edge, measured without the block's derates and at the slew of the
# constraints' driving cell, and none for an edge that reaches no timing check.
# On run 38 flat timing read setup 9.9 ps short at lane 7's scan input, with
# 140 ps of slew at the lane's pin and the lane's own paths derated, where the
# views passed it; and the falling core_rst_n, which reaches the reset
# synchroniser as a bounded path to no check, was timed at no lane pin
# (-42.3 ps flat). Each input's checks are therefore measured again: the
# block is timed with its constraints' derates, no uncertainty, each input
# arriving at the clock edge, and at each slew of view_slews in a session of
# its own. The setup value of an edge is the period less the worst slack from
# the pin, the hold value the hold slack with its sign turned, so that the top
# meets the lane's own slack at its pin. Paths that end at an output port are
# the view's delay arcs and count here in neither.
namespace eval flow {
    variable view_slews {10 30 60 120 200 320}
}

# One slew: {pin {setup|hold {rise|fall value}}} to the file VIEW_CHECKS_OUT
proc flow::measure_input_checks {} {
    flow::view_session $::env(VIEW_CORNER)
    set_clock_latency -source 0 [all_clocks]
    set_clock_uncertainty 0 [all_clocks]
    set period [get_property [lindex [all_clocks] 0] period]
    set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
    set checks [dict create]
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        foreach edge {rise fall} {
            foreach {kind delay} {setup max hold min} {
                set worst ""
                foreach path_end [find_timing_paths -path_delay $delay -${edge}_from $port \
                        -group_path_count 1000 -endpoint_path_count 1 -slack_max 1e30 -slack_min -1e30] {
                    if {[[get_property $path_end endpoint] is_top_level_port]} continue
                    set slack [get_property $path_end slack]
                    if {$worst ne "" && $slack >= [lindex $worst 0]} continue
                    set start [get_property [lindex [get_property $path_end points] 0] arrival]
                    set worst [list $slack $start]
                }
                if {$worst eq ""} continue
                lassign $worst slack start
                if {$kind eq "setup"} {
                    dict set checks $name $kind $edge [expr {$period - $slack - $start}]
                } else {
                    dict set checks $name $kind $edge [expr {$start - $slack}]
                }
            }
        }
    }
    set file [open $::env(VIEW_CHECKS_OUT) w]
    puts $file $checks
    close $file
}

# The measured checks of every slew in the view, as tables over the input's
# slew, in place of the view's own setup and hold groups
proc flow::view_input_checks {view corner} {
    variable view_slews
    set folder [file dirname $view]/checks_$corner
    file mkdir $folder
    set sessions {}
    foreach slew $view_slews {
        lappend sessions "LANE_VIEW_SLEW=$slew VIEW_CHECKS_OUT=$folder/$slew.dict openroad -no_init -no_splash -threads 1 -exit [info script] > $folder/$slew.log 2>&1 &"
    }
    if {[catch {exec bash -c "[join $sessions \n]\nfailed=0; for job in \$(jobs -p); do wait \$job || failed=1; done; exit \$failed"} message]} {
        error "views: an input check session failed ($message), see $folder"
    }
    set measured {}
    foreach slew $view_slews {
        set file [open $folder/$slew.dict]
        lappend measured [read $file]
        close $file
    }

    # {pin {kind {edge {values}}}}, each edge with a value at every slew
    set tables [dict create]
    dict for {pin kinds} [lindex $measured 0] {
        dict for {kind edges} $kinds {
            dict for {edge value} $edges {
                set values {}
                foreach checks $measured {
                    if {![dict exists $checks $pin $kind $edge]} {
                        error "views: $pin $kind $edge measured at some slews only"
                    }
                    lappend values [dict get $checks $pin $kind $edge]
                }
                dict set tables $pin $kind $edge $values
            }
        }
    }
    if {![dict size $tables]} {
        error "views: no input of $view reaches a timing check"
    }

    # The view's groups of those pins and kinds are replaced
    set index [join [lmap slew $view_slews {format %.5f $slew}] ", "]
    set lines [flow::view_read_lines $view]
    set kept {}
    set template_added 0
    set pin ""
    set group {}
    set depth 0
    set replaced 0
    set added 0
    set largest 0.0
    foreach line $lines {
        if {!$template_added && [regexp {^(\s*)lu_table_template\(} $line -> indent]} {
            lappend kept "${indent}lu_table_template(view_input_slew) \{" \
                "$indent  variable_1 : constrained_pin_transition;" \
                "$indent  index_1(\"$index\");" "$indent\}"
            set template_added 1
        }
        set opening [regexp -all {\{} $line]
        set closing [regexp -all {\}} $line]
        if {$pin eq "" && [regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name] && [dict exists $tables $name]} {
            set pin $name
            set pin_depth $depth
            set kinds_left [dict keys [dict get $tables $pin]]
        }
        set before $depth
        incr depth [expr {$opening - $closing}]
        if {$pin eq ""} {
            lappend kept $line
            continue
        }

        # A group of the pin: kept whole, or dropped when it is a check
        # measured here
        if {[llength $group] || ($before == $pin_depth + 1 && [regexp {^\s*timing\(\)\s*\{} $line])} {
            lappend group $line
            if {$depth == $pin_depth + 1} {
                set text [join $group \n]
                if {[regexp {timing_type\s*:\s*(setup|hold)_rising\s*;} $text -> kind] && $kind in $kinds_left} {
                    incr replaced
                    foreach edge {rise fall} {
                        if {![dict exists $tables $pin $kind $edge]} continue
                        if {[regexp "${edge}_constraint\\(scalar\\) \\x7b\\s*values\\(\"(\[^\"\]+)\"\\)" $text -> old]} {
                            set nearest [lindex [dict get $tables $pin $kind $edge] 1]
                            set largest [expr {max($largest, abs($nearest - $old))}]
                        }
                    }
                } else {
                    lappend kept {*}$group
                }
                set group {}
            }
            continue
        }

        # The pin's end: the measured checks go in before it
        if {$depth == $pin_depth} {
            set indent [string repeat " " [expr {[string length $line] - [string length [string trimleft $line]] + 2}]]
            foreach kind $kinds_left {
                lappend kept "${indent}timing() \{" "$indent  related_pin : \"[flow::view_clock_port]\";" \
                    "$indent  timing_type : ${kind}_rising;"
                foreach edge {rise fall} {
                    if {![dict exists $tables $pin $kind $edge]} continue
                    set values [join [lmap value [dict get $tables $pin $kind $edge] {format %.5f $value}] ", "]
                    lappend kept "$indent  ${edge}_constraint(view_input_slew) \{" "$indent    index_1(\"$index\");" \
                        "$indent    values(\"$values\");" "$indent  \}"
                }
                lappend kept "$indent\}"
                incr added
            }
            set pin ""
        }
        lappend kept $line
    }
    if {!$template_added} {
        error "views: no table template in $view to add the input checks' beside"
    }
    flow::view_write_lines $view $kept
    utl::info FLW 993 [format "Input checks: %d groups of %d inputs measured at %d slews, %d of the view's own replaced, those up to %.1f ps apart at %s ps" \
        $added [dict size $tables] [llength $view_slews] $replaced $largest [lindex $view_slews 1]]
}

proc flow::view_clock_port {} {
    return [get_full_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]
}

# The constraints set global variables of their own, so this script keeps its
# own inside a procedure.
# Libraries, database, constraints and wires of one corner. Returns whether
# the database is routed.
proc flow::view_session {corner} {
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
    return $routed
}

proc write_views {} {
    set corner $::env(VIEW_CORNER)
    set design $::env(DESIGN_NAME)
    set view_folder $::env(RESULTS_DIR)/views
    file mkdir $view_folder
    set routed [flow::view_session $corner]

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

    # A routed lane's input checks with its derates and at the top's slews
    if {$routed && [info exists ::env(LANE_VIEWS)] && $::env(LANE_VIEWS) eq "1"} {
        flow::view_input_checks $view $corner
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

if {[info exists ::env(VIEW_CHECKS_OUT)]} {
    flow::measure_input_checks
} else {
    write_views
}
