# ======================================================================
# connect_supply.tcl  Supply pins of cells added since the grid
# ======================================================================

# Repair and port buffers come after the grid's global connection, so their
# supply pins are joined here before the placement is checked.
global_connect
