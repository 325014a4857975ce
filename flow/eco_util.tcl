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
