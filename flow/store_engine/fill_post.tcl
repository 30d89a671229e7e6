# After the fill step of the top's final stage: the net names (names.tcl),
# the core clock's trim on the routed wires (clock_trim.tcl), and with ECO=1
# the ECO (eco.tcl) on the trimmed tree. The extraction runs in a session of
# its own, on the database written here, since extraction drops the routing
# patches from the database in memory. The trim swaps cells of one footprint
# only, so the wires stand as routed and the same parasitics serve the ECO.

source $::env(FLOW_LIB)/setup.tcl
source $::env(DESIGN_FLOW_DIR)/names.tcl
source $::env(DESIGN_FLOW_DIR)/clock_tree.tcl
source $::env(DESIGN_FLOW_DIR)/clock_trim.tcl

utl::info FLW 950 "[flow::rename_clashing_nets] nets renamed that had an instance's name"
set fill_odb $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_db $fill_odb

set ::env(ECO_ODB) $fill_odb
set ::env(ECO_SPEF) $::env(RESULTS_DIR)/6_1_fill.spef
if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
        $::env(FLOW_LIB)/eco_extract.tcl >& $::env(LOG_DIR)/6_1_fill_extract.log} message]} {
    flow::fail "extraction of the routed top failed: $message"
}
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set_propagated_clock [all_clocks]
set lane_latency [flow::lane_latencies]
flow::trim_core_clock [dict get $lane_latency slow]
flow::report_core_clock $::env(REPORTS_DIR)/clock_trim.rpt $lane_latency
orfs_write_db $fill_odb

if {[info exists ::env(ECO)] && $::env(ECO) == 1} {
    set ::env(ECO_PARASITICS_READ) 1
    source $::env(FLOW_LIB)/eco.tcl
}
file delete $::env(ECO_SPEF)
