# After the tree: the regions back, long leaves split, weak clock drivers a
# size up and slow upper nets split, the spine branches' ungated leaves
# delayed to their branch's median register, fab_clk's leaves to its latest,
# the core clock's branches balanced with delay buffers, then the
# constraints read again on the built tree (the flow no longer holds SDC_FILE
# here, so the path comes as CONSTRAINTS_SDC) and setup and hold repair

source $::env(FLOW_LIB)/setup.tcl
source $::env(DESIGN_FLOW_DIR)/clock_tree.tcl
source $::env(DESIGN_FLOW_DIR)/reports.tcl
source $::env(DESIGN_FLOW_DIR)/regions.tcl

flow::restore_regions
flow::join_regions

# Leaves that span more than 40 um split first (clock_tree.tcl). By hand, with
# the platform's M3 figures (36 ohm and 0.15 fF per um), such a leaf with
# some twenty registers has about 15 ps of Elmore delay at its far end.
flow::split_long_leaves 40.0
# Loads of the nets above them over 60 um from their driver behind a
# repeater half-way, those within 40 um of each other sharing one
# (clock_tree.tcl)
flow::repeat_far_split_loads 60.0 40.0

# Balance
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M6
estimate_parasitics -placement
flow::strengthen_clock_drivers 45
# Upper nets that the largest driver leaves slow take a stage for every load
# (clock_tree.tcl)
if {[flow::split_slow_tree_nets 45.0 40.0]} {
    flow::strengthen_clock_drivers 45
}
# The spine branches' ungated leaves up to the branch's median register
# (clock_tree.tcl), before the branches are balanced against each other
flow::balance_spine_leaves 12.0
# fab_clk's early leaves up to its latest (clock_tree.tcl)
flow::balance_clock_leaves fab_clk 12.0
estimate_parasitics -placement
set lane_latency [flow::lane_latencies]
flow::balance_core_clock [dict get $lane_latency slow]
flow::join_regions
flow::move_off_lanes
detailed_placement {*}$::env(LEGALISE_ARGS)

# Repair
flow::read_built_constraints
# flow::read_built_constraints frees test_mode with scan_en, which times the
# raw resets through the synchronisers' test bypass against the functional
# period (-153 ps at the completion trackers' clock gates). The bypass
# conducts only in shift, where the constraints bound these paths by the shift
# period, so the top's flow holds test_mode at 0; scan_en stays free for the
# shift paths' hold repair.
set_case_analysis 0 [get_ports test_mode]
set_wire_rc -clock -layer M6
estimate_parasitics -placement

# The committed bound on the raw resets also covers their gating of output
# ports, where the output delay leaves less than nothing (ahb_hreadyout is
# required 648 ps before the reset edge). Repair cannot meet that and stalls
# on it, so the flow's own constraints leave these paths out from here on;
# their slack goes to the report first.
set reset_ports [get_ports {core_rst_n fab_rst_n}]
set reset_paths [find_timing_paths -from $reset_ports -to [all_outputs] -path_delay max -sort_by_slack]
set reset_slack [expr {[llength $reset_paths] ? [format %.1f [get_property [lindex $reset_paths 0] slack]] : "none"}]
set_false_path -from $reset_ports -to [all_outputs]

# Hold repair here pads most of the lanes' inputs: their input delays are set
# against a register at the mean clock arrival, so each hold check meets an
# early-derated clock against a late-derated one in the lane. That takes more
# buffers than the repair's default cap of 20% of the instances, at which it
# stops the stage (RSZ-0060), so the cap is 50%.
repair_timing_helper -max_buffer_percent 50
# Repair's buffers inside an east column region join its group, or
# legalisation pushes them out of the column (hold buffers of the L2 inputs
# ended 54 um from their flops); those over the lanes move to a lane edge.
flow::join_regions
flow::move_off_lanes
detailed_placement {*}$::env(LEGALISE_ARGS)
global_connect

# Reports
estimate_parasitics -placement
flow::report_core_clock $::env(REPORTS_DIR)/clock_tree.rpt $lane_latency
utl::teeFileAppendBegin $::env(REPORTS_DIR)/clock_tree.rpt
utl::report "\nRaw resets to output ports, left out of repair: worst slack $reset_slack ps over both corners"
utl::teeFileEnd
flow::stage_summary $::env(REPORTS_DIR)/clock_tree.rpt "clock tree"
