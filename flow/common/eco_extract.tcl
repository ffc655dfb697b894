source $::env(SCRIPTS_DIR)/util.tcl

# Extraction of a routed database in a session of its own: the router that
# follows in the hold pass's session fails its connectivity check on every
# net once OpenRCX has run there.
read_db $::env(RESULTS_DIR)/$::env(RUN_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_extract.spef
