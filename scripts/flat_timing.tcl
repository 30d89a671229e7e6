# Flat timing of the engine with each lane timed through its own gates, one
# corner and mode a session, as scripts/flat_timing.sh runs it

set started [clock seconds]

proc fail {message} {
    puts "FAIL  $message"
    puts "flat_timing: could not run: $message"
    exit 2
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default ne ""} {
        return $default
    }
    fail "$name is not set"
}

proc readable {file what} {
    if {![file isfile $file] || ![file readable $file]} {
        fail "$what $file does not exist"
    }
    if {[file size $file] == 0} {
        fail "$what $file is empty"
    }
}

# Messages that the kit's Liberty gives on every read and that change no timing:
# an output pin with a timing group of its own (1212).
set harmless {1212}

# Runs a command with its messages caught. An error or a warning outside the
# list above stops the run, since timing on top of it can't be trusted.
proc quiet {what script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} result]
    set text [sta::redirect_string_end]
    set unexpected {}
    foreach line [split $text "\n"] {
        if {[regexp {^(Warning|Error):? ?(\d+)?} $line -> kind number]} {
            if {$kind eq "Warning" && $number in $::harmless} continue
            lappend unexpected $line
        }
    }
    if {$failed} {
        fail "$what: $result"
    }
    if {[llength $unexpected]} {
        set errors [lsearch -all -inline $unexpected Error*]
        set warnings [lsearch -all -inline -not $unexpected Error*]
        foreach line [lrange [concat $errors $warnings] 0 9] {
            puts "      $line"
        }
        set channel [open $::stem.messages w]
        puts $channel [join [concat $errors $warnings] "\n"]
        close $channel
        fail "$what: [llength $unexpected] unexpected messages, all in $::stem.messages"
    }
    return [list $result $text]
}

# Settings
set corner [setting FLAT_CORNER]
if {$corner ni {slow fast}} {
    fail "FLAT_CORNER is $corner, not slow or fast"
}
set mode [setting SIGNOFF_MODE]
if {$mode ni {func shift}} {
    fail "SIGNOFF_MODE is $mode, not func or shift"
}
set libraries [setting FLAT_LIBS]
set top_netlist [setting FLAT_TOP_NETLIST]
set lane_netlist [setting FLAT_LANE_NETLIST]
set sdc [setting FLAT_SDC]
set out [setting FLAT_OUT]
set parasitics [setting FLAT_PARASITICS spef]
if {$parasitics ni {spef none}} {
    fail "FLAT_PARASITICS is $parasitics, not spef or none"
}
set most_unannotated [setting FLAT_MAX_UNANNOTATED 10]
set lane_count 8

foreach library $libraries {
    readable $library Liberty
}
readable $top_netlist "top netlist"
readable $lane_netlist "lane netlist"
readable $sdc constraints
if {$parasitics eq "spef"} {
    set top_spef [setting FLAT_TOP_SPEF]
    set lane_spef [setting FLAT_LANE_SPEF]
    readable $top_spef "top SPEF"
    readable $lane_spef "lane SPEF"
}
file mkdir $out
set stem [file join $out ${corner}_$mode]
puts "flat_timing: $corner corner, $mode mode, [llength $libraries] Liberty files"

# Libraries of one corner
quiet "Liberty" {
    foreach library $libraries {
        read_liberty $library
    }
}
foreach cell {fakeram_256x64 DFFHQNx1_ASAP7_75t_R} {
    if {![llength [get_lib_cells -quiet */$cell]]} {
        fail "no Liberty cell $cell"
    }
}
set corner_mark [expr {$corner eq "slow" ? "_SS_" : "_FF_"}]
set wrong_corner [lmap library $libraries {expr {[string match asap7sc7p5t_* [file tail $library]] && ![string match *$corner_mark* [file tail $library]] ? $library : [continue]}}]
if {[llength $wrong_corner]} {
    fail "Liberty of another corner in a $corner session: [lindex $wrong_corner 0]"
}
if {[llength [get_lib_cells -quiet */store_lane]]} {
    fail "a Liberty view of store_lane is loaded, so the lanes would not be timed through their gates"
}

# Both netlists: the lane's module takes the place of the top's black box
quiet "netlists" {
    read_verilog $top_netlist
    read_verilog $lane_netlist
}
quiet "link" {
    link_design -no_black_boxes store_engine
}
set lanes {}
for {set index 0} {$index < $lane_count} {incr index} {
    set inst [sta::find_instance u_lane$index]
    if {$inst eq "NULL" || $inst eq ""} {
        fail "u_lane$index is not in the top netlist"
    }
    if {[$inst is_leaf]} {
        fail "u_lane$index is a leaf cell, so it was not linked to the lane netlist"
    }
    lappend lanes u_lane$index
}
set leaf_count 0
set empty {}
set children [sta::leaf_instance_iterator]
while {[$children has_next]} {
    set inst [$children next]
    incr leaf_count
    if {[[$inst cell] liberty_cell] eq "NULL"} {
        lappend empty [$inst path_name]
    }
}
$children finish
if {[llength $empty]} {
    fail "[llength $empty] instances without a Liberty cell, [lindex $empty 0] first"
}
puts "flat_timing: linked store_engine, $leaf_count leaf instances, lanes [join $lanes {, }]"

# Parasitics before the constraints, so that the mean clock arrival that the
# constraints measure sees the wires
if {$parasitics eq "spef"} {
    quiet "SPEF" {
        read_spef $top_spef
        foreach lane $lanes {
            read_spef -path $lane $lane_spef
        }
    }
}

# Constraints on a built tree, in ps and fF
set_cmd_units -time ps -capacitance fF
set ::clock_tree_built 1
quiet "constraints" {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
foreach clock {core_clk fab_clk} {
    if {![llength [get_clocks -quiet $clock]]} {
        fail "the constraints create no $clock"
    }
}

# The constraints set port loads, which are timed wrongly until the top's
# wires are read once more.
if {$parasitics eq "spef"} {
    quiet "top SPEF again" {
        read_spef $top_spef
    }
    lassign [quiet "annotation" {report_parasitic_annotation -report_unannotated}] result annotation
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        fail "report_parasitic_annotation said no count: [string range [string trim $annotation] 0 200]"
    }

    # A driver whose net has no load has no wire to annotate (a tree's dummy
    # load, an input that nothing reads), so only the others count.
    set loaded {}
    set idle 0
    set section ""
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
            set section [expr {$partially eq "" ? "whole" : "partial"}]
            continue
        }
        if {$section eq "" || ![regexp {^ (\S.*)$} $line -> name]} continue
        set pin [sta::find_pin $name]
        if {$pin eq "" || $pin eq "NULL"} {
            fail "report_parasitic_annotation names $name, which is not a pin"
        }
        set loads 0
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
            if {[[$connected next] is_load]} {
                incr loads
            }
        }
        $connected finish
        if {$loads} {
            lappend loaded "$name ($section)"
        } else {
            incr idle
        }
    }
    puts "flat_timing: $unannotated unannotated and $partial partially annotated drivers, $idle of them without loads"
    if {[llength $loaded] > $most_unannotated} {
        set channel [open $stem.unannotated.rpt w]
        puts $channel [join $loaded "\n"]
        close $channel
        fail "[llength $loaded] loaded drivers without full parasitics, more than $most_unannotated ([lindex $loaded 0] first, all in $stem.unannotated.rpt)"
    }
} else {
    puts "flat_timing: no parasitics, pin loads only; figures for development and not for sign-off"
}

# Update and count
quiet "timing update" {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
}
set checks [sta::endpoint_count]
if {$checks == 0} {
    fail "no endpoints"
}

proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

set figures {}
foreach {kind side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    if {$worst > 1e-3} {
        fail "no $kind check was timed"
    }
    dict set figures $kind worst [ps $worst]
    dict set figures $kind tns [ps [sta::total_negative_slack_cmd $side]]
    dict set figures $kind failing [sta::endpoint_violation_count $side]
}

# Worst slack at the lanes' endpoints and at the top's own
set inside {setup {} hold {}}
set outside {setup {} hold {}}
foreach pin [sta::endpoints] {
    set name [sta::get_full_name $pin]
    foreach {kind side} {setup max hold min} {
        set slack [get_property $pin slack_$side]
        if {![string is double -strict $slack] || $slack > 1e9} continue
        if {[string match u_lane*/* $name]} {
            set worst [dict get $inside $kind]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                dict set inside $kind [list $slack $name]
            }
        } else {
            set worst [dict get $outside $kind]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                dict set outside $kind [list $slack $name]
            }
        }
    }
}

# Reports
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout input_pin net} -digits 1 > $stem.setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout input_pin net} -digits 1 > $stem.hold.rpt
foreach file [list $stem.setup.rpt $stem.hold.rpt] {
    if {![file exists $file] || ![regexp -line {^\s*-?[0-9.]+\s+slack \((MET|VIOLATED)\)} [read [set channel [open $file]]]]} {
        fail "$file holds no path"
    }
    close $channel
}

# Paths that start and end inside the lanes, to compare with the lane's own
# sign-off. The group is made after the reports so that their groups stay the
# constraints' own.
set lane_starts [lmap pin [all_registers -clock_pins] {expr {[string match u_lane*/* [get_full_name $pin]] ? $pin : [continue]}}]
set lane_ends [lmap pin [sta::endpoints] {expr {[string match u_lane*/* [sta::get_full_name $pin]] ? $pin : [continue]}}]
if {![llength $lane_starts] || ![llength $lane_ends]} {
    fail "no register inside the lanes"
}
group_path -name inside_lanes -from $lane_starts -to $lane_ends
report_checks -path_group inside_lanes -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -format end -digits 1 > $stem.inside_lanes.rpt
report_checks -path_group inside_lanes -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -format end -digits 1 >> $stem.inside_lanes.rpt
set within {setup {} hold {}}
foreach pin $lane_ends {
    foreach {kind side} {setup max hold min} {
        set slack [sta::endpoint_slack $pin inside_lanes $side]
        if {![string is double -strict $slack] || $slack > 1e9} continue
        set worst [dict get $within $kind]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            dict set within $kind [list $slack [sta::get_full_name $pin]]
        }
    }
}

# Slew against the cells' own limits on the joined netlist. The top's view
# of a lane gives the lane's input pins no limit, so a slow edge into a lane
# shows only here, at the lane's first cells: on run 22's final netlists the
# top's nets into lane 2's l2_credit read 694.6 ps at SS at that pin, against
# the cells' 320 ps (runs/r26).
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_text [sta::redirect_string_end]
set slew_over {}
foreach line [split $slew_text "\n"] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
        lappend slew_over [list $slew $pin $limit]
    } elseif {[regexp {VIOLATED} $line]} {
        fail "unparsed line in the slew report: $line"
    }
}
set slew_over [lsort -real -decreasing -index 0 $slew_over]
set channel [open $stem.slew.rpt w]
puts $channel $slew_text
close $channel

set channel [open $stem.summary w]
foreach kind {setup hold} {
    set line [format "%-5s worst %8s ps  TNS %10s ps  failing endpoints %6d" $kind \
        [dict get $figures $kind worst] [dict get $figures $kind tns] [dict get $figures $kind failing]]
    puts $line
    puts $channel $line
    foreach {where found} [list "on paths inside the lanes" [dict get $within $kind] \
                               "at endpoints in the lanes" [dict get $inside $kind] \
                               "at endpoints of the top" [dict get $outside $kind]] {
        if {$found eq ""} continue
        set line [format "      worst %s %.1f ps at %s" $where [lindex $found 0] [lindex $found 1]]
        puts $line
        puts $channel $line
    }
}
if {[llength $slew_over]} {
    lassign [lindex $slew_over 0] slew pin limit
    set slew_figure [format "%d pins over their limit, worst %.1f ps at %s (limit %.1f)" [llength $slew_over] $slew $pin $limit]
} else {
    set slew_figure "no pin over its limit"
}
set line "slew  $slew_figure"
puts $line
puts $channel $line
close $channel
puts "flat_timing: reports in $stem.setup.rpt, $stem.hold.rpt and $stem.slew.rpt, [expr {[clock seconds] - $started}] s"

set met [expr {[dict get $figures setup worst] >= 0 && [dict get $figures hold worst] >= 0 && [llength $slew_over] == 0}]
puts [format "flat_timing: %s %s%s: setup %s ps (TNS %s, %d failing), hold %s ps (TNS %s, %d failing), slew %d pins over: %s" \
    $corner $mode [expr {$parasitics eq "none" ? " without parasitics" : ""}] \
    [dict get $figures setup worst] [dict get $figures setup tns] [dict get $figures setup failing] \
    [dict get $figures hold worst] [dict get $figures hold tns] [dict get $figures hold failing] \
    [llength $slew_over] [expr {$met ? "meets 0 slack and the slew limits" : "misses 0 slack or the slew limits"}]]
exit 0
