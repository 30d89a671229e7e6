# Before the final report of the top: the common step (M8 and M9 resistance),
# the net names, then the core clock's trim on the routed wires. The hand-built clock trunk and branches name each
# buffer's output net as the buffer itself, and Verilog readers refuse a net
# and a cell of one name (Yosys: "Cannot add cell `\clock_east_north_0'";
# Icarus; OpenSTA then loses the SPEF's pins). Each such net gets the suffix
# _net here, before the stock report writes the database, DEF and netlist and
# extracts the SPEF. Renaming after that step lost the routing patches, which
# the extraction drops from the database in memory (sign-off's routing check
# then counted 38,590 M2 minimum-area markers).

source $::env(FLOW_LIB)/final.tcl
source $::env(FLOW_LIB)/setup.tcl

proc flow::rename_clashing_nets {} {
    set block [flow::block]
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] eq "NULL"} continue
        set new ${name}_net
        while {[$block findNet $new] ne "NULL"} {
            append new _
        }
        $net rename $new
        incr renamed
    }
    return $renamed
}

utl::info FLW 950 "[flow::rename_clashing_nets] nets renamed that had an instance's name"

# Clock trim on extracted wires (clock_trim.tcl). The extraction runs in a
# session of its own, on a copy of the renamed database, since extraction
# drops the routing patches from the database in memory. The trim swaps
# cells of one footprint only, so the wires stand as routed.
source $::env(DESIGN_FLOW_DIR)/clock_tree.tcl
source $::env(DESIGN_FLOW_DIR)/clock_trim.tcl
set trim_odb $::env(RESULTS_DIR)/6_1_trim.odb
orfs_write_db $trim_odb
set ::env(ECO_ODB) $trim_odb
set ::env(ECO_SPEF) $::env(RESULTS_DIR)/6_1_trim.spef
if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
        $::env(FLOW_LIB)/eco_extract.tcl >& $::env(LOG_DIR)/6_1_trim_extract.log} message]} {
    flow::fail "extraction for the clock trim failed: $message"
}
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set_propagated_clock [all_clocks]
set lane_latency [flow::lane_latencies]
flow::trim_core_clock [dict get $lane_latency slow]
flow::report_core_clock $::env(REPORTS_DIR)/clock_trim_final.rpt $lane_latency
file delete $trim_odb $::env(ECO_SPEF)
