# After the clock tree: the SRAMs hang on the register tree, weak clock
# drivers go up a size, nets that the largest driver leaves slow are split and
# the branches beside them padded, the constraints are read again on the built
# tree (the flow no longer holds SDC_FILE here, so the path comes as
# CONSTRAINTS_SDC) with flow-only margins on the scan inputs and the request
# ready, then setup and hold repair.

flow::attach_macro_clocks
flow::read_built_constraints

# Weak drivers and slow nets
set_wire_rc -clock -layer M5
flow::strengthen_clock_drivers 45
for {set round 0} {$round < 3} {incr round} {
    if {![flow::split_slow_clock_nets 45 30 BUFx12_ASAP7_75t_L BUFx4_ASAP7_75t_L]} break
    flow::strengthen_clock_drivers 45
}

# The constraints choose the input delays' reference register when they are
# read, so they are read again on the finished tree.
flow::read_built_constraints

# The sign-off command chooses the reference register of the input delays
# afresh on the routed layout. On run 13 its choice, a register in a gated
# branch, left scan_in[0] 10.5 ps short of hold at FF where the flow's repair
# had met it by 15 ps on the global route. The scan inputs have 200 ps of
# setup budget to spare, so the flow holds them to 30 ps more hold: their
# earliest arrival is taken 30 ps before the clock.
set reference [at_mean_arrival core_clk]
set_input_delay {*}$reference -min -30 [get_ports scan_in*]

# The request ready reaches the lane from an engine pin through a port
# buffer, with 20 ps less budget than the lane's constraints give it. On
# run 14's routed top, its clock branches trimmed (runs/r15), it missed setup
# by 27 ps and hold by about 20 ps at the lanes' pins, where the lane alone kept
# +49 and +19 ps. The flow repairs it for 60 ps less setup and 30 ps more hold
# than the lane's constraints ask (450 ps and 0 ps).
set_input_delay {*}$reference -max [expr {450 + 60}] [get_ports sm_req_ready]
set_input_delay {*}$reference -min -30 [get_ports sm_req_ready]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
