# ======================================================================
# macros.tcl  History and bank macro placement
# ======================================================================

source $::env(FLOW_SCRIPTS)/regions.tcl

# Macro instances of one master, keyed by the number in their wrapper's name
# (u_history_ram1, g_bank[5]).
proc macros_by_index {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
      error "macros.tcl: no index in [$inst getName]"
    }
    dict set found [scan $index %d] $inst
  }
  return $found
}

# Stacks macros south to north in a region with equal gaps below, between
# and above them. The column is wider than the macros, and the spare width
# lies on the pin side. Corners fall on the site and row grid of the core.
proc stack_macros {insts region orientation} {
  set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set core   [[ord::get_db_block] getCoreArea]
  set core_x [expr {[$core xMin] / $micron}]
  set core_y [expr {[$core yMin] / $micron}]
  lassign [region_box $region] x0 y0 x1 y1
  set master [[lindex $insts 0] getMaster]
  set width  [expr {[$master getWidth] / $micron}]
  set height [expr {[$master getHeight] / $micron}]
  set gap    [expr {($y1 - $y0 - [llength $insts] * $height) / ([llength $insts] + 1)}]
  if {$gap < 0} {
    error "macros.tcl: $region is too short for [llength $insts] macros"
  }

  # Pins on the macro's west edge face west in R0 and east in MY.
  set x [expr {$orientation eq "MY" ? $x0 + $::macro_wall : $x1 - $::macro_wall - $width}]
  set x [expr {$core_x + [snap [expr {$x - $core_x}] $::site_width]}]
  set y [expr {$y0 + $gap}]
  foreach inst $insts {
    set row_y [expr {$core_y + [snap [expr {$y - $core_y}] $::row_height]}]
    place_macro -macro_name [$inst getName] -orientation $orientation -location [list $x $row_y]
    set y [expr {$y + $height + $gap}]
  }
}

# Soft blockages over the channels of a macro stack, across its region, so
# that global placement keeps them clear while legalization and repair may
# still use them.
proc block_channels {insts region} {
  set block  [ord::get_db_block]
  set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  lassign [region_box $region] x0 y0 x1 y1
  set stack  [lsort -integer -index 0 [lmap inst $insts {list [[$inst getBBox] yMin] $inst}]]
  for {set i 1} {$i < [llength $stack]} {incr i} {
    set below [lindex $stack [expr {$i - 1}] 1]
    set above [lindex $stack $i 1]
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $micron)}] [[$below getBBox] yMax] \
      [expr {round($x1 * $micron)}] [[$above getBBox] yMin]]
    $blockage setSoft
  }
}

# ----------------------------------------------------------------------
# History column
# ----------------------------------------------------------------------
# Pins face east toward the regressor. Macro 0 holds windows 0 to 127 and
# sits south.
set history [macros_by_index fakeregfile_128x64]
if {[dict size $history] != 2} {
  error "macros.tcl: expected 2 history macros, found [dict size $history]"
}
set history [lmap index [lsort -integer [dict keys $history]] {dict get $history $index}]

stack_macros   $history history MY
block_channels $history history

# ----------------------------------------------------------------------
# Bank columns
# ----------------------------------------------------------------------
# Even banks go west and odd banks east, so the four consecutive banks that
# the solver reads in one cycle are split between the columns. Both columns
# face their pins toward the solver between them.
set banks [macros_by_index fakeregfile_32x46]
if {[dict size $banks] != 8} {
  error "macros.tcl: expected 8 bank macros, found [dict size $banks]"
}
set west_banks {}
set east_banks {}
foreach index [lsort -integer [dict keys $banks]] {
  if {$index % 2 == 0} {
    lappend west_banks [dict get $banks $index]
  } else {
    lappend east_banks [dict get $banks $index]
  }
}

stack_macros   $west_banks banks_west MY
stack_macros   $east_banks banks_east R0
block_channels $west_banks banks_west
block_channels $east_banks banks_east
