# ======================================================================
# eco_slew.tcl  Slew repair of the ECO result on extracted parasitics
# ======================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_util.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

set spef $::env(OBJECTS_DIR)/5_5_slew.spef
eco_read_parasitics [list slow $spef fast $spef]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
eco_read_parasitics [list slow $spef fast $spef]

# ----------------------------------------------------------------------
# Pins over their limit
# ----------------------------------------------------------------------
# The ECO's repair_design sees its new nets as estimates. In run 10 it
# drove a 61 um scan hop with an HB1xp67 repeater, which extraction put
# at 0.327 ns against the 0.32 ns limit. Here each driver of a net over
# its limit is resized on the extracted wires, to the smallest equal
# cell of its threshold flavour that leaves every pin of the net 10%
# under the limit. Delay cells (HB) are never chosen.
set count [sta::max_slew_violation_count]
puts "eco_slew: $count pins over their maximum slew"
if {$count == 0} {
  puts "eco_slew: nothing to repair, the database stays as written by the ECO"
  exit
}

sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set limits [dict create]
foreach {line pin limit slew} [regexp -all -inline -line {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $report] {
  dict set limits $pin $limit
}
if {[dict size $limits] != $count} {
  error "eco_slew: $count pins over their limit, but [dict size $limits] read from the report"
}

# Drivers, each with the lowest limit on its net
set drivers [dict create]
dict for {name limit} $limits {
  set net [get_nets -of_objects [get_pins $name]]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    error "eco_slew: net [get_full_name $net] of $name has no single driving cell pin"
  }
  set inst [get_full_name [get_cells -of_objects $driver]]
  if {![dict exists $drivers $inst] || $limit < [lindex [dict get $drivers $inst] 1]} {
    dict set drivers $inst [list $net $limit]
  }
}

# ----------------------------------------------------------------------
# Resizing
# ----------------------------------------------------------------------
proc eco_worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc eco_stronger_cells {master} {
  set cell [lindex [get_lib_cells $master] 0]
  set area [get_property $cell area]
  regexp {_([A-Z]+)$} $master -> flavour
  set found [dict create]
  foreach candidate [get_lib_cells *_ASAP7_75t_$flavour] {
    set name [get_name $candidate]
    if {[dict exists $found $name] || [string match HB* $name] || [get_property $candidate dont_use]} {
      continue
    }
    if {[get_property $candidate area] > $area && [sta::equiv_cells $cell $candidate]} {
      dict set found $name [get_property $candidate area]
    }
  }
  return [lsort -real -index 1 -stride 2 $found]
}

lassign [eco_slack] setup_before hold_before
set cells_before [eco_cells]
set nets_before  [eco_nets]
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

dict for {inst entry} $drivers {
  lassign $entry net limit
  set master [get_property [get_cells $inst] ref_name]
  set before [eco_worst_slew $net]
  set chosen ""
  foreach {candidate area} [eco_stronger_cells $master] {
    replace_cell [get_cells $inst] $candidate
    if {[eco_worst_slew $net] <= 0.9 * $limit} {
      set chosen $candidate
      break
    }
  }
  if {$chosen eq ""} {
    error "eco_slew: no cell equal to $master drives [get_full_name $net] of $inst 10% under its limit"
  }
  puts [format "eco_slew: %s %s -> %s, worst slew on %s %.1f -> %.1f ps (limit %.1f)" \
          $inst $master $chosen [get_full_name $net] $before [eco_worst_slew $net] $limit]
}

lassign [eco_slack] setup_edited hold_edited
puts [format "eco_slew: setup %.2f -> %.2f ps, hold %.2f -> %.2f ps (changed nets as extracted)" \
        $setup_before $setup_edited $hold_before $hold_edited]
if {$setup_edited < 0.0 || $hold_edited < 0.0} {
  puts "eco_slew: WARNING the resizing left timing violations"
}

# ----------------------------------------------------------------------
# Placement, routing and fill
# ----------------------------------------------------------------------
eco_place_and_route $cells_before $nets_before 5_5_slew

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# ----------------------------------------------------------------------
# Slack of the result
# ----------------------------------------------------------------------
eco_report_result 5_5_slew_routed
