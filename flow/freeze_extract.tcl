# ======================================================================
# freeze_extract.tcl  Parasitics of a database for the freeze ECO
# ======================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FREEZE_EXTRACT_DB) $::env(FREEZE_EXTRACT_SDC)

# The database is not written, so the extraction stays out of it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/$::env(FREEZE_EXTRACT_SPEF)
