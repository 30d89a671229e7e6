# After the clock tree: the SRAMs hang on the register tree, the constraints
# are read again on the built tree (the flow no longer holds SDC_FILE here, so
# the path comes as CONSTRAINTS_SDC), weak clock drivers go up a size, then
# setup and hold repair.

flow::attach_macro_clocks
flow::read_built_constraints
set_wire_rc -clock -layer M5
flow::strengthen_clock_drivers 45
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
