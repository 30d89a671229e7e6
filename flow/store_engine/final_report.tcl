# Final: the extracted parasitics for each corner on its own, as sign-off reads
# them, then the slack and the clock arrivals

source $::env(FLOW_LIB)/setup.tcl
source $::env(DESIGN_FLOW_DIR)/clock_tree.tcl
source $::env(DESIGN_FLOW_DIR)/reports.tcl

# The nets that shared a buffer's name were renamed before the stock report
# (final_pre.tcl).

foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
flow::report_core_clock $::env(REPORTS_DIR)/final.rpt [flow::lane_latencies]
flow::stage_summary $::env(REPORTS_DIR)/final.rpt final
