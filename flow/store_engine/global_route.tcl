# After global routing: the spine's usage by layer and the slack

source $::env(FLOW_LIB)/setup.tcl
source $::env(DESIGN_FLOW_DIR)/reports.tcl

flow::spine_usage $::env(REPORTS_DIR)/global_route.rpt
flow::stage_summary $::env(REPORTS_DIR)/global_route.rpt "global route"
