# Final: the extracted parasitics for each corner on its own, as sign-off reads
# them, then the slack and the clock arrivals

source $::env(FLOW_LIB)/setup.tcl
source $::env(DESIGN_FLOW_DIR)/clock_tree.tcl
source $::env(DESIGN_FLOW_DIR)/reports.tcl

# The hand-built clock trunk and branches name each buffer's output net as the
# buffer itself, and Verilog readers refuse a net and a cell of one name
# (Yosys: "Cannot add cell `\clock_east_north_0'"; Icarus; OpenSTA then loses
# the SPEF's pins). Each such net gets the suffix _net, and the final database,
# DEF, netlist and SPEF are written again. The stock report removed the
# routing obstructions (the M6 bands) before it wrote the DEF; the database
# takes them back from the copy written before that.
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

set renamed [flow::rename_clashing_nets]
utl::info FLW 950 "$renamed nets renamed that had an instance's name"
if {$renamed > 0} {
    set block [flow::block]
    set saved [odb::dbDatabase_create]
    odb::read_db $saved $::env(RESULTS_DIR)/6_final.odb
    set restored 0
    foreach obstruction [[[$saved getChip] getBlock] getObstructions] {
        set box [$obstruction getBBox]
        set layer [flow::layer [[$box getTechLayer] getName]]
        odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr restored
    }
    odb::dbDatabase_destroy $saved
    utl::info FLW 951 "$restored routing obstructions restored for the final database"
    orfs_write_db $::env(RESULTS_DIR)/6_final.odb
    deleteRoutingObstructions
    write_def $::env(RESULTS_DIR)/6_final.def
    write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
    write_spef $::env(RESULTS_DIR)/6_final.spef
}

foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
flow::report_core_clock $::env(REPORTS_DIR)/final.rpt [flow::lane_latencies]
flow::stage_summary $::env(REPORTS_DIR)/final.rpt final
