# ======================================================================
# eco_extract.tcl  Parasitics of the routed database for the ECO
# ======================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_EXTRACT_SOURCE)/5_route.odb $::env(ECO_EXTRACT_SOURCE)/5_route.sdc

# The platform's rules, as sign-off extracts them. The database is not
# written, so the extraction stays out of it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/$::env(ECO_EXTRACT_SPEF)
