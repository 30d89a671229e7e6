# Before the final report of the top: the common step (M8 and M9 resistance)
# and the net names (names.tcl), which the fill step's hook has already
# mended; the report then writes the database, DEF and netlist and extracts
# the SPEF.

source $::env(FLOW_LIB)/final.tcl
source $::env(FLOW_LIB)/setup.tcl
source $::env(DESIGN_FLOW_DIR)/names.tcl

utl::info FLW 950 "[flow::rename_clashing_nets] nets renamed that had an instance's name"
