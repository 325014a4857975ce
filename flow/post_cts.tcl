# ======================================================================
# post_cts.tcl  Clock offsets, port budgets on the tree, repair
# ======================================================================

# Tree balancing and offsets
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source $::env(FLOW_SCRIPTS)/clock_tree.tcl

# The port delays count from the mean register arrival, which exists only
# once the tree and its offsets are built, so the constraints are read
# again here.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
