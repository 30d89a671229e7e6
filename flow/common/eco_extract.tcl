# Parasitics of the routed database for the ECO or the top's clock trim, in
# a session of its own: extraction drops the router's patches from the
# database in memory, so the session that changes and writes the database
# must not extract. ECO_ODB names another database than 5_route.odb.

if {[info exists ::env(ECO_ODB)]} {
    read_db $::env(ECO_ODB)
} else {
    read_db $::env(RESULTS_DIR)/5_route.odb
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
