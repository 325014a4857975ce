# ======================================================================
# regions.tcl  Floorplan regions derived from the actual core
# ======================================================================

# ----------------------------------------------------------------------
# Cell areas by region
# ----------------------------------------------------------------------
# Placed cell area of run 08 in um2, each cell counted with the registers
# that it drives. Every region gets the share of the free core (core less
# macros) that its cells hold of the total, so all regions sit at the same
# density on any core.
set ::region_cells {
  west_strip   962
  lanes       4547
  solver      5457
  east_strip   722
}

# Parts of the lanes share that have regions of their own
set ::regressor_cells 466
set ::registers_cells 150

# ----------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------
# A macro's back edge stands this far inside its column, and its pin edge
# faces a channel that holds five BUFx2 per input pin beyond the halo.
set ::macro_wall         0.5
set ::channel_buffers    5
set ::channel_cell       BUFx2_ASAP7_75t_R

# The bank stack spans the middle half of the core height.
set ::bank_stack_share   0.5

# Grids for region edges, x on sites and y on rows
set ::site_width         0.054
set ::row_height         0.27

# The halo comes from the flow settings, which scripts run outside the
# flow (pin_order.tcl) read from config.mk beside this file.
if {[info exists ::env(MACRO_ROWS_HALO_X)]} {
  set ::macro_halo $::env(MACRO_ROWS_HALO_X)
} else {
  set config [open [file join [file dirname [info script]] config.mk]]
  if {![regexp -line {^export MACRO_ROWS_HALO_X\s*=\s*(\S+)} [read $config] -> ::macro_halo]} {
    error "regions.tcl: no MACRO_ROWS_HALO_X in config.mk"
  }
  close $config
}

# Pin pitch of the register port on M5
set ::register_pitch     0.288

# ----------------------------------------------------------------------
# Derivation
# ----------------------------------------------------------------------
proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "regions.tcl: no master $name"
  }
  set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  list [expr {[$master getWidth] / $micron}] [expr {[$master getHeight] / $micron}]
}

# Width of a macro column: wall, macro, halo and the buffer band
proc column_width {master} {
  lassign [master_size $master] width height
  set inputs 0
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  lassign [master_size $::channel_cell] cell_width cell_height
  set band [expr {$::channel_buffers * $inputs * $cell_width * $cell_height / $height}]
  expr {$::macro_wall + $width + $::macro_halo + ceil($band / $::site_width) * $::site_width}
}

proc register_pins {} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^(reg_|clk_reg$|rst_reg_n$)} [$bterm getName]]} {
      incr count
    }
  }
  return $count
}

# Regions as x0 y0 x1 y1 in um from the core's south-west corner
proc derive_regions {} {
  set block  [ord::get_db_block]
  set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set core   [$block getCoreArea]
  set width  [expr {[$core dx] / $micron}]
  set height [expr {[$core dy] / $micron}]

  lassign [master_size fakeregfile_128x64] history_width history_height
  lassign [master_size fakeregfile_32x46]  bank_width bank_height
  set history_macros [expr {2 * $history_width * $history_height}]
  set macros         [expr {$history_macros + 8 * $bank_width * $bank_height}]

  set total 0.0
  dict for {name area} $::region_cells {
    set total [expr {$total + $area}]
  }
  set per_cell [expr {($width * $height - $macros) / $total}]

  # Vertical stacks, with one gap between and beside the macros of both
  set gap        [expr {($::bank_stack_share * $height - 4 * $bank_height) / 5}]
  set bank_y0    [snap [expr {($height - 4 * $bank_height - 5 * $gap) / 2}] $::row_height]
  set bank_y1    [snap [expr {($height + 4 * $bank_height + 5 * $gap) / 2}] $::row_height]
  set history_y0 [snap [expr {($height - 2 * $history_height - 3 * $gap) / 2}] $::row_height]
  set history_y1 [snap [expr {($height + 2 * $history_height + 3 * $gap) / 2}] $::row_height]
  set macros_y0  [expr {$history_y0 + $gap}]
  set macros_y1  [expr {$history_y1 - $gap}]

  # West to east: strip, history column, regressor, lanes, bank column
  set west_x1      [snap [expr {[dict get $::region_cells west_strip] * $per_cell / $height}] $::site_width]
  set history_x1   [expr {$west_x1 + [column_width fakeregfile_128x64]}]
  set regressor_x1 [snap [expr {$history_x1 + $::regressor_cells * $per_cell / ($macros_y1 - $macros_y0)}] $::site_width]
  set lanes_x1     [snap [expr {($history_macros + ([dict get $::region_cells west_strip] +
                                  [dict get $::region_cells lanes]) * $per_cell) / $height}] $::site_width]
  set banks_width  [column_width fakeregfile_32x46]

  # East to west: strip, bank column, and the solver takes the rest
  set east_x0      [snap [expr {$width - [dict get $::region_cells east_strip] * $per_cell / $height}] $::site_width]

  # Register region at the north edge, its east end on the lanes' east
  # edge, as wide as its pin run with a pitch to spare at each end
  set registers_width [snap [expr {([register_pins] + 1) * $::register_pitch}] $::site_width]
  set registers_y0    [snap [expr {$height - $::registers_cells * $per_cell / $registers_width}] $::row_height]

  dict create \
    west_strip [list 0.0 0.0 $west_x1 $height] \
    history    [list $west_x1 $history_y0 $history_x1 $history_y1] \
    regressor  [list $history_x1 $macros_y0 $regressor_x1 $macros_y1] \
    banks_west [list $lanes_x1 $bank_y0 [expr {$lanes_x1 + $banks_width}] $bank_y1] \
    solver     [list [expr {$lanes_x1 + $banks_width}] 0.0 [expr {$east_x0 - $banks_width}] $height] \
    banks_east [list [expr {$east_x0 - $banks_width}] $bank_y0 $east_x0 $bank_y1] \
    east_strip [list $east_x0 0.0 $width $height] \
    registers  [list [expr {$lanes_x1 - $registers_width}] $registers_y0 $lanes_x1 $height]
}

# Region corners in microns of the die
proc region_box {name} {
  set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set core   [[ord::get_db_block] getCoreArea]
  lassign [dict get [derive_regions] $name] x0 y0 x1 y1
  set core_x [expr {[$core xMin] / $micron}]
  set core_y [expr {[$core yMin] / $micron}]
  list [expr {$core_x + $x0}] [expr {$core_y + $y0}] [expr {$core_x + $x1}] [expr {$core_y + $y1}]
}
