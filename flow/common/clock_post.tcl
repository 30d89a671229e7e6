# After the clock tree: the SRAMs hang on the register tree, the constraints
# are read again on the built tree (the flow no longer holds SDC_FILE here, so
# the path comes as CONSTRAINTS_SDC) with a flow-only hold margin on the scan
# inputs, weak clock drivers go up a size, then setup and hold repair.

flow::attach_macro_clocks
flow::read_built_constraints

# The sign-off command chooses the reference register of the input delays
# afresh on the routed layout. On run 13 its choice, a register in a gated
# branch, left scan_in[0] 10.5 ps short of hold at FF where the flow's repair
# had met it by 15 ps on the global route. The scan inputs have 200 ps of
# setup budget to spare, so the flow holds them to 30 ps more hold: their
# earliest arrival is taken 30 ps before the clock.
set_input_delay {*}[at_mean_arrival core_clk] -min -30 [get_ports scan_in*]
set_wire_rc -clock -layer M5
flow::strengthen_clock_drivers 45
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
