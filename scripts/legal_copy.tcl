# ======================================================================
# legal_copy.tcl  Legalized copy of the global placement
# ======================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

# Global placement leaves cells across the macro halos, and the port and
# scan buffers off the rows. The copy is legalized and its new cells join
# the supplies, as detailed placement and connect_supply.tcl do in the flow.
detailed_placement
global_connect

write_db $::env(LEGAL_DB)
