# Timing view of a placed block at one corner, and its abstract. Each corner
# is written in a session of its own: with several corners loaded, every view
# gets the slow corner's clock-to-output.

source $::env(SCRIPTS_DIR)/util.tcl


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
