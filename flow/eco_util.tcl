# ======================================================================
# eco_util.tcl  Snapshots and checks for the routed-database ECO
# ======================================================================

# ----------------------------------------------------------------------
# Parasitics and slack
# ----------------------------------------------------------------------
# A SPEF of another netlist reads without error but annotates little,
# so more than 2% of the nets left bare stops the stage.
proc eco_read_parasitics {files} {
  foreach {corner file} $files {
    if {![file readable $file]} {
      error "eco: cannot read $file"
    }
    read_spef -corner $corner $file
  }
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
    error "eco: no annotation report for $files"
  }
  set nets [llength [[ord::get_db_block] getNets]]
  if {$bare > 0.02 * $nets} {
    error "eco: $bare drivers of $nets nets have no parasitics in $files"
  }
}

# Worst setup and hold slack over both corners in ps, and the number of
# endpoints under 0 for each
proc eco_slack {} {
  return [list [sta::worst_slack -max] [sta::worst_slack -min] \
            [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

# ----------------------------------------------------------------------
# Snapshots
# ----------------------------------------------------------------------
# {name {master x y orient}} of every cell
proc eco_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# {name pins} of every signal and clock net
proc eco_nets {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [$net getName] [eco_net_pins $net]
  }
  return $nets
}

# ----------------------------------------------------------------------
# Masters
# ----------------------------------------------------------------------
# Two masters match when their outlines and pin shapes are equal, as
# for the threshold flavours of one ASAP7 cell. A swap between them
# leaves every wire valid.
proc eco_master_shape {master} {
  set shape [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shape [list [$mterm getName] [lsort $boxes]]
  }
  return [lsort $shape]
}

proc eco_same_shape {first second} {
  global eco_shapes
  foreach name [list $first $second] {
    if {![info exists eco_shapes($name)]} {
      set eco_shapes($name) [eco_master_shape [[ord::get_db] findMaster $name]]
    }
  }
  return [expr {$eco_shapes($first) eq $eco_shapes($second)}]
}

# ----------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------
# Cells that are new, or resized to another outline
proc eco_changed_cells {cells_before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      lappend changed $inst
      continue
    }
    set master_before [lindex [dict get $cells_before $name] 0]
    set master        [[$inst getMaster] getName]
    if {$master ne $master_before && ![eco_same_shape $master $master_before]} {
      lappend changed $inst
    }
  }
  return $changed
}

proc eco_lock_others {movable} {
  set free [dict create]
  foreach inst $movable {
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc eco_unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Nets whose pins changed, or that reach a cell that is new, moved,
# turned or resized to another pin shape
proc eco_touched_nets {cells_before nets_before} {
  set touched {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [eco_net_pins $net]} {
      lappend touched $net
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $cells_before [$inst getName]]} {
        lappend touched $net
        break
      }
      set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      set before [dict get $cells_before [$inst getName]]
      if {$now eq $before} {
        continue
      }
      if {[lrange $now 1 end] ne [lrange $before 1 end] || ![eco_same_shape [lindex $now 0] [lindex $before 0]]} {
        lappend touched $net
        break
      }
    }
  }
  return $touched
}

# ----------------------------------------------------------------------
# Routing checks
# ----------------------------------------------------------------------
# Every rerouted net of two pins or more needs guides, or the detailed
# router has nothing to follow.
proc eco_check_guides {nets} {
  set bare {}
  foreach net $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      lappend bare [$net getName]
    }
  }
  if {[llength $bare]} {
    error "eco: [llength $bare] changed nets have no guides: [lrange $bare 0 9]"
  }
}

proc eco_markers {report} {
  if {![file exists $report]} {
    error "eco: no router report $report"
  }
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# ----------------------------------------------------------------------
# Placement and routing of the edits
# ----------------------------------------------------------------------
# Every cell that the edits left alone is locked, so the legalizer moves
# only new cells and those whose size changed, and the wiring of the
# rest stays valid. A net keeps its wiring only if its pins and their
# cells are exactly as routed. The others lose their wires, and the
# incremental global route gives them guides for the detailed router.
# Threshold swaps alone change no wire, and the router is skipped. The
# caller removes the fillers and starts the incremental global route
# before its edits.
proc eco_place_and_route {cells_before nets_before stem} {
  set movable [eco_changed_cells $cells_before]
  set locked  [eco_lock_others $movable]
  detailed_placement
  eco_unlock $locked
  check_placement -verbose
  puts "eco: [llength $movable] new or resized cells placed, [llength $locked] cells locked"

  set touched [eco_touched_nets $cells_before $nets_before]
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: wiring of [llength $touched] nets removed"

  if {[llength $touched]} {
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$stem.rpt
    eco_check_guides $touched

    set drc_report $::env(REPORTS_DIR)/${stem}_drc.rpt
    detailed_route -output_drc $drc_report \
      -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    set markers [eco_markers $drc_report]
    puts "eco: $markers router markers after detailed routing"
    if {$markers > 0} {
      error "eco: detailed routing left $markers markers"
    }
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

# Slack and slew of the written database on its own extraction. The
# caller writes the database first, so that the extraction stays out of
# it.
proc eco_report_result {stem} {
  set spef $::env(OBJECTS_DIR)/$stem.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  eco_read_parasitics [list slow $spef fast $spef]
  lassign [eco_slack] setup hold setup_count hold_count
  puts [format "eco: after routing setup %.2f ps (%d endpoints under 0), hold %.2f ps (%d)" \
          $setup $setup_count $hold $hold_count]
  puts "eco: after routing [sta::max_slew_violation_count] pins over their maximum slew"
}
