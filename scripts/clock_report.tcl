# Clock tree report of a lane or top database with a built tree, each corner in
# a session of its own: CLOCK_DB=FILE.odb openroad -no_init -exit scripts/clock_report.tcl

# The specification's limits: port registers within 30 ps of their mean at the
# slow and fast corners, clock slew at the typical corner
set spread_limit 30.0
set slew_limit 60.0

# Clocks, resets and test controls start no port path
set excluded_ports {core_clk fab_clk core_rst_n fab_rst_n scan_en test_mode scan_in* scan_out*}

proc fail {message} {
    puts "FAIL  cannot run: $message"
    puts "clock_report: could not run: $message"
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

set database [setting CLOCK_DB]
if {![file isfile $database]} {
    fail "no database $database"
}
set out [setting CLOCK_OUT build/clock_report]
set corners [setting CLOCK_CORNERS "slow fast typical"]
file mkdir $out

# Without a corner, each corner runs in an openroad session of its own, since
# several corners in one session mix their latencies.
if {![info exists ::env(CLOCK_CORNER)]} {
    set failures 0
    set broken 0
    set lines {}
    foreach corner $corners {
        set ::env(CLOCK_CORNER) $corner
        set log [file join $out [file rootname [file tail $database]]_$corner.log]
        set status [catch {exec openroad -no_init -no_splash -threads 4 -exit [info script] >& $log} message]
        set text [read [set channel [open $log]]]
        close $channel
        foreach line [split $text "\n"] {
            if {[regexp {^(PASS|FAIL|note) } $line]} {
                puts "$corner: $line"
            }
        }
        set last [lindex [split [string trimright $text] "\n"] end]
        if {[regexp {^clock_report: \S+ \S+: (\d+) of (\d+) items pass} $last -> passed count]} {
            incr failures [expr {$count - $passed}]
            lappend lines $last
        } else {
            incr broken
            lappend lines "clock_report: $corner: could not run, see $log"
        }
    }
    puts [join $lines "\n"]
    puts "clock_report: [file tail $database]: [llength $corners] corners, $failures items fail, $broken corners could not run"
    exit [expr {$broken ? 2 : ($failures ? 1 : 0)}]
}

# One corner
set corner $::env(CLOCK_CORNER)
if {$corner ni {slow fast typical}} {
    fail "CLOCK_CORNER is $corner, not slow, fast or typical"
}
set passed 0
set checked 0
proc verdict {name good text} {
    incr ::checked
    if {$good} {
        incr ::passed
        puts "PASS  $name: $text"
    } else {
        puts "FAIL  $name: $text"
    }
}

read_db $database
set block [ord::get_db_block]
set design [$block getName]
if {$design ni {store_lane store_engine}} {
    fail "$design is neither store_lane nor store_engine"
}

# The flow's Liberty files at this corner; the platform names no typical list
# for the flow, so that one is put together the way the views are
set flow_home [setting FLOW_HOME /opt/orfs/flow]
proc flow_variable {name} {
    set value [exec make --no-print-directory -f $::flow_home/Makefile \
        DESIGN_CONFIG=[file normalize flow/$::design/config.mk] print-$name 2>/dev/null]
    if {![regexp "^$name: (.*)$" [lindex [split $value "\n"] end] -> files]} {
        fail "the flow gives no $name"
    }
    return [string trim $files]
}
if {$corner eq "typical"} {
    set libraries [concat [flow_variable TC_NLDM_LIB_FILES] [flow_variable MACRO_LIBS]]
    if {$design eq "store_engine"} {
        lappend libraries [file join [flow_variable LANE_VIEWS] store_lane_typical.lib]
    }
} else {
    set libraries [flow_variable [string toupper $corner]_LIB_FILES]
}
foreach library $libraries {
    if {![file isfile $library]} {
        fail "no $corner Liberty $library"
    }
    read_liberty $library
}
set_cmd_units -time ps -capacitance fF

# Wires: the extracted ones (CLOCK_SPEF, or the database's name with .spef)
# when there are, else estimated as the flow does
set spef [setting CLOCK_SPEF [file rootname $database].spef]
if {[file isfile $spef]} {
    read_spef $spef
    set wires "extracted ([file tail $spef])"
} else {
    source $flow_home/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set wires "estimated from placement"
}

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]

puts "clock_report: $design [file tail $database], $corner corner, wires $wires"

# A built tree has buffers on the clock nets
set clock_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
            incr clock_buffers
        }
    }
}
if {$clock_buffers == 0} {
    fail "no clock tree: no buffer drives a clock net"
}

# Arrival at a clock pin, midway between early and late, in ps
proc arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
        fail "no clock arrives at [get_full_name $pin]"
    }
    return [expr {($late + $early) / 2.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Register clock pins, and the lanes at the top
set clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
set lane_pins {}
foreach inst [get_cells -quiet *] {
    if {[get_property $inst ref_name] eq "store_lane"} {
        dict set lane_pins [get_full_name $inst] [get_pins [get_full_name $inst]/core_clk]
    }
}

# Clock slew at every pin of the clock network
set network {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[llength $pin] && [sta::is_clock $pin]} {
            dict set network [get_full_name $pin] $pin
        }
    }
}
if {![dict size $network]} {
    fail "no pin of the clock network"
}
set worst 0.0
set worst_pin ""
set sink_worst 0.0
set over_limit {}
dict for {name pin} $network {
    set slew [get_property $pin slew_max]
    if {$slew > $slew_limit} {
        lappend over_limit [list $slew $name]
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
    }
    if {[dict exists $clock_pins [get_full_name [get_cells -of_objects $pin]]] && $slew > $sink_worst} {
        set sink_worst $slew
    }
}
if {$corner eq "typical"} {
    # The pins over the limit, slowest first, in a file of their own
    set listing [file join $out [file rootname [file tail $database]]_typical_slew.rpt]
    set channel [open $listing w]
    foreach entry [lsort -real -decreasing -index 0 $over_limit] {
        puts $channel [format "%7.1f  %s" {*}$entry]
    }
    close $channel
    verdict clock_slew [expr {$worst <= $slew_limit}] [format \
        "worst %.1f ps over %d clock network pins at %s, %.1f ps at register clock pins, %d pins over (listed in %s) (limit %.0f)" \
        $worst [dict size $network] $worst_pin $sink_worst [llength $over_limit] $listing $slew_limit]
} else {
    puts [format "note  clock slew: worst %.1f ps at %s, %.1f ps at register clock pins" $worst $worst_pin $sink_worst]
}

# The SDC's and the Liberty's slew limits on the clock network
set text [sta::redirect_string_begin; report_check_types -max_slew -violators; sta::redirect_string_end]
set over {}
foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s.*VIOLATED} $line -> name] && [dict exists $network $name]} {
        lappend over $name
    }
}
verdict clock_slew_limits [expr {![llength $over]}] \
    "clock network pins over a slew limit of the SDC or Liberty: [llength $over] [lrange $over 0 2]"

if {$corner eq "typical"} {
    puts "clock_report: $design $corner: $passed of $checked items pass"
    exit [expr {$passed == $checked ? 0 : 1}]
}

# Registers and lanes on port paths
proc kept_ports {direction} {
    set kept {}
    foreach port [all_$direction] {
        set name [get_full_name $port]
        if {[llength [lmap pattern $::excluded_ports {expr {[string match $pattern $name] ? 1 : [continue]}}]]} continue
        lappend kept $port
    }
    return $kept
}
set on_port_path {}
foreach pin [get_fanout -from [kept_ports inputs] -endpoints_only -flat] {
    if {[$pin is_top_level_port]} continue
    dict set on_port_path [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [kept_ports outputs] -startpoints_only -flat] {
    if {[$pin is_top_level_port]} continue
    dict set on_port_path [get_full_name [get_cells -of_objects $pin]] 1
}

# Arrivals by clock; the lanes' registers come from the lane's own report
set by_clock {}
set lane_registers {}
set lane_figures ""
foreach name [dict keys $on_port_path] {
    if {[dict exists $lane_pins $name]} {
        lappend lane_registers $name
    } elseif {[dict exists $clock_pins $name]} {
        set pin [dict get $clock_pins $name]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            fail "$name is clocked by [llength $clocks] clocks"
        }
        dict lappend by_clock [get_name [lindex $clocks 0]] [list $name [arrival $pin]]
    }
}
if {[llength $lane_registers]} {
    # The lane's report writes them to its CLOCK_OUT
    set figures_folder [setting CLOCK_LANE_FIGURES $out]
    set figures_file [file join $figures_folder store_lane_$corner.figures]
    if {![file isfile $figures_file]} {
        fail "no lane figures $figures_file: run this report on the lane first"
    }
    set lane_figures [read [set channel [open $figures_file]]]
    close $channel
    foreach key {registers insertion_mean insertion_min insertion_max} {
        if {![dict exists $lane_figures $key]} {
            fail "$figures_file gives no $key"
        }
    }
    foreach name $lane_registers {
        set pin [dict get $lane_pins $name]
        set at [arrival $pin]
        dict lappend by_clock core_clk [list $name $at [dict get $lane_figures registers] \
            [expr {$at + [dict get $lane_figures insertion_min]}] \
            [expr {$at + [dict get $lane_figures insertion_mean]}] \
            [expr {$at + [dict get $lane_figures insertion_max]}]]
    }
}
if {![dict exists $by_clock core_clk]} {
    fail "no core_clk register on a port path"
}

# Port registers within the limit of their mean. A lane counts with its own
# port registers: the arrival at its pin plus their insertion.
set report [open [file join $out ${design}_$corner.rpt] w]
foreach clock [lsort [dict keys $by_clock]] {
    set entries [dict get $by_clock $clock]
    set sum 0.0
    set count 0
    set lows {}
    set highs {}
    foreach entry $entries {
        if {[llength $entry] == 2} {
            lassign $entry name at
            set sum [expr {$sum + $at}]
            incr count
            lappend lows $at
            lappend highs $at
            puts $report [format "%-8s %8.1f  %s" $clock $at $name]
        } else {
            lassign $entry name pin_at registers low middle high
            set sum [expr {$sum + $registers * $middle}]
            incr count $registers
            lappend lows $low
            lappend highs $high
            puts $report [format "%-8s %8.1f  %s pin, its %d port registers %.1f to %.1f" $clock $pin_at $name $registers $low $high]
        }
    }
    set average [expr {$sum / $count}]
    set low [tcl::mathfunc::min {*}$lows]
    set high [tcl::mathfunc::max {*}$highs]
    set off [expr {max($high - $average, $average - $low)}]
    verdict "port_registers $clock" [expr {$off <= $spread_limit}] [format \
        "%d registers on port paths, mean %.1f ps, %.1f to %.1f (spread %.1f), furthest %.1f ps from the mean (limit %.0f)" \
        $count $average $low $high [expr {$high - $low}] $off $spread_limit]
    dict set summary $clock [list $count $average $low $high]
}
close $report

# The lane's figures for the top: its port registers' arrival after its clock pin
if {$design eq "store_lane"} {
    lassign [dict get $summary core_clk] count average low high
    set port_at [arrival [sta::find_pin core_clk]]
    set channel [open [file join $out store_lane_$corner.figures] w]
    puts $channel "registers $count"
    puts $channel [format "insertion_mean %.2f" [expr {$average - $port_at}]]
    puts $channel [format "insertion_min %.2f" [expr {$low - $port_at}]]
    puts $channel [format "insertion_max %.2f" [expr {$high - $port_at}]]
    close $channel
    puts [format "note  lane insertion: port registers %.1f ps after the clock pin (%.1f to %.1f)" \
        [expr {$average - $port_at}] [expr {$low - $port_at}] [expr {$high - $port_at}]]
}

# The top's branches: each lane's clock pin plus the lane's insertion, and the
# L2 retiming registers, all around one arrival
if {$design eq "store_engine"} {
    if {[dict size $lane_pins] != 8 || $lane_figures eq ""} {
        fail "[dict size $lane_pins] lanes, [expr {$lane_figures eq "" ? "none" : "all"}] of them on port paths"
    }
    set matched {}
    set pins {}
    set lines {}
    foreach name [lsort [dict keys $lane_pins]] {
        set at [arrival [dict get $lane_pins $name]]
        lappend pins $at
        lappend lines [format "%s %.1f" $name $at]
        lappend matched [expr {$at + [dict get $lane_figures insertion_mean]}]
    }
    set east {}
    dict for {name pin} $clock_pins {
        if {[string match u_l2_retime* $name]} {
            lappend east [arrival $pin]
        }
    }
    if {![llength $east]} {
        fail "no register in u_l2_retime*"
    }
    set all [concat $matched $east]
    set average [mean $all]
    set off [expr {max([tcl::mathfunc::max {*}$all] - $average, $average - [tcl::mathfunc::min {*}$all])}]
    puts [format "note  lane clock pins (ps): %s; spread %.1f" [join $lines {, }] \
        [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]]
    verdict branches [expr {$off <= $spread_limit}] [format \
        "lane pins plus %.1f ps of lane insertion %.1f to %.1f, %d L2 retiming registers %.1f to %.1f (mean %.1f), furthest %.1f ps from their mean %.1f (limit %.0f)" \
        [dict get $lane_figures insertion_mean] [tcl::mathfunc::min {*}$matched] [tcl::mathfunc::max {*}$matched] \
        [llength $east] [tcl::mathfunc::min {*}$east] [tcl::mathfunc::max {*}$east] [mean $east] $off $average $spread_limit]
}

puts "clock_report: $design $corner: $passed of $checked items pass"
exit [expr {$passed == $checked ? 0 : 1}]
