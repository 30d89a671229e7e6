# Before the clock tree: clock wires estimated on M5, where the tree is routed,
# and the SRAMs' clock pins off the net (flow/common/clocks.tcl).

source $::env(FLOW_LIB)/setup.tcl

set_wire_rc -clock -layer M5
flow::detach_macro_clocks $flow::staging_master
