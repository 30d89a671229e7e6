# Placed timing, utilisation and cell mix of a level, from the saved database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
# The committed constraints in functional mode, as sign-off reads them
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/placed.rpt
utl::teeFileBegin $report

# Worst paths
report_checks -path_delay max -group_path_count 5 -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -scenes fast -fields {slew cap fanout} -digits 1

# Cell mix and area
set block [ord::get_db_block]
set cells 0
set flops 0
set scan 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[string match TAPCELL* $name]} continue
    incr cells
    if {[string match *_SL $name]} {
        incr slvt
    }
    if {[regexp {^(DFF|SDF)} $name]} {
        incr flops
    }
    if {[string match SDFH* $name]} {
        incr scan
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set lines {}
foreach corner {slow fast} {
    lappend lines [format "%-34s %10.1f ps" "setup WNS at $corner" [sta::worst_slack -scene $corner -max]]
    lappend lines [format "%-34s %10.1f ps" "setup TNS at $corner" [sta::total_negative_slack -scene $corner -max]]
    lappend lines [format "%-34s %10.1f ps" "hold WNS at $corner" [sta::worst_slack -scene $corner -min]]
}
lappend lines [format "%-34s %10d" "standard cells, taps left out" $cells]
lappend lines [format "%-34s %10d" "flops" $flops]
lappend lines [format "%-34s %10d" "scan flops" $scan]
lappend lines [format "%-34s %10.1f %%" "SLVT share of cells" [expr {$cells ? 100.0 * $slvt / $cells : 0}]]
lappend lines [format "%-34s %10.1f um2" "standard cell area" $cell_area]
lappend lines [format "%-34s %10.1f um2" "macro area" $macro_area]
lappend lines [format "%-34s %10.1f um2" "core area" $core_area]
lappend lines [format "%-34s %10.1f %%" "utilisation, cells and macros" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

utl::report "Summary of [$block getName], placed"
foreach line $lines {
    utl::report $line
}
utl::teeFileEnd
