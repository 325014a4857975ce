# ======================================================================
# eco.tcl  Offset trim, setup and hold fixes on the routed database
# ======================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_util.tcl
load_design $::env(ECO_SOURCE)/5_route.odb $::env(ECO_SOURCE)/5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------
# eco_extract.tcl extracts the routed block in a session of its own,
# because the extraction stays in the database that it runs on. A
# sign-off run's SPEF files can be read instead. ASAP7 has one rule set,
# so both corners read the same SPEF.
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
  set spef_files [list slow $::env(ECO_SPEF_DIR)/SS.spef fast $::env(ECO_SPEF_DIR)/FF.spef]
} else {
  set spef $::env(OBJECTS_DIR)/5_4_eco.spef
  set spef_files [list slow $spef fast $spef]
}

# The port budgets count from the mean register arrival, so the
# constraints are read with the parasitics in place, and the parasitics
# again after them for the port loads.
eco_read_parasitics $spef_files
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
eco_read_parasitics $spef_files

# ----------------------------------------------------------------------
# Scheduled offsets
# ----------------------------------------------------------------------
# Threshold swaps on the offset branches, which keep every wire. They
# come first, since they move the macro clocks that the repairs below
# then see.
source $::env(FLOW_SCRIPTS)/offset_trim.tcl
if {$::offset_trim_worst > $offset_tolerance} {
  puts [format "eco: WARNING an offset stays %.1f ps off its plan after the trim" $::offset_trim_worst]
}

lassign [eco_slack] setup_before hold_before setup_count hold_count
puts [format "eco: before the edits setup %.2f ps (%d endpoints under 0), hold %.2f ps (%d)" \
        $setup_before $setup_count $hold_before $hold_count]
set slew_before [sta::max_slew_violation_count]
puts "eco: before the edits $slew_before pins over their maximum slew"

# ----------------------------------------------------------------------
# Nothing to fix
# ----------------------------------------------------------------------
if {$setup_before >= 0.0 && $hold_before >= 0.0 && $slew_before == 0} {
  if {$::offset_trim_changed == 0} {
    puts "eco: no violation and no offset trim, the routed database is copied unchanged"
    foreach file {5_route.odb 5_route.sdc} {
      file copy -force $::env(RESULTS_DIR)/$::env(ECO_SOURCE)/$file $::env(RESULTS_DIR)/$file
    }
  } else {
    puts "eco: no violation, the routed database is written with the offset trim"
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
  }
  exit
}

# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------
set cells_before [eco_cells]
set nets_before  [eco_nets]

# Cells are resized and buffers inserted in the space of the fillers,
# which are placed again once the changed nets are routed.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Slew limits first. The xp cells drive some routed nets too weakly, and
# run 10's first final database had 35 pins up to 0.351 ns against the
# 0.32 ns limit at SS, which only sign-off's electrical check reported.
# The new nets are estimated here, so eco_slew.tcl checks the slews again
# on the extracted result.
if {$slew_before > 0} {
  repair_design -slew_margin 20 -verbose
  puts "eco: [sta::max_slew_violation_count] pins over their maximum slew after repair_design"
}

# Setup first by threshold swaps, which keep each cell's footprint and
# wiring, then hold by buffers. Setup is checked again, since a hold
# buffer can load a critical net. The margins cover the new nets, which
# are estimated until the block is extracted again.
set setup_margin 5
set hold_margin  5
if {$setup_before < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -match_cell_footprint \
    -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -verbose
}
if {$hold_before < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -verbose
}
if {[sta::worst_slack -max] < 0.0} {
  repair_timing -setup -setup_margin $setup_margin -match_cell_footprint \
    -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -verbose
}

lassign [eco_slack] setup_edited hold_edited
puts [format "eco: after the edits setup %.2f ps, hold %.2f ps (new nets estimated)" $setup_edited $hold_edited]
if {$setup_edited < 0.0 || $hold_edited < 0.0} {
  puts "eco: WARNING the edits left violations"
}

# ----------------------------------------------------------------------
# Placement, routing and fill
# ----------------------------------------------------------------------
eco_place_and_route $cells_before $nets_before 5_4_eco

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# ----------------------------------------------------------------------
# Slack of the result
# ----------------------------------------------------------------------
eco_report_result 5_4_eco_routed
