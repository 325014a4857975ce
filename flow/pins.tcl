# ======================================================================
# pins.tcl  Edge pin placement in bit order
# ======================================================================

source $::env(FLOW_SCRIPTS)/regions.tcl

# Ports of a name in bit order, bit 0 first; a scalar port stands alone.
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[regexp {^(.+)\[(\d+)\]$} $port -> base index] && $base eq $name} {
      lappend bits [list $index $port]
    }
  }
  if {![llength $bits]} {
    error "pins.tcl: no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Places ports on one edge of the die, one pitch apart, from a start in um
# along the core edge, from its south (west, east) or west (north, south)
# end.
proc place_run {edge ports start pitch} {
  set block  [ord::get_db_block]
  set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set core   [$block getCoreArea]
  set die    [$block getDieArea]
  set offset 0.0
  foreach port $ports {
    set along_x [expr {[$core xMin] / $micron + $start + $offset}]
    set along_y [expr {[$core yMin] / $micron + $start + $offset}]
    switch $edge {
      west  { set layer M4; set size {0.240 0.024}; set location [list [expr {[$die xMin] / $micron}] $along_y] }
      east  { set layer M4; set size {0.240 0.024}; set location [list [expr {[$die xMax] / $micron}] $along_y] }
      north { set layer M5; set size {0.024 0.240}; set location [list $along_x [expr {[$die yMax] / $micron}]] }
      south { set layer M5; set size {0.024 0.240}; set location [list $along_x [expr {[$die yMin] / $micron}]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set offset [expr {$offset + $pitch}]
  }
}

# Start of a run of ports centred on a point along the core edge
proc centred_start {ports pitch centre} {
  expr {$centre - ([llength $ports] - 1) * $pitch / 2.0}
}

set core_height [expr {[[[ord::get_db_block] getCoreArea] dy] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set regions     [derive_regions]
set run_end     4.0
set run_gap     2.0

# ----------------------------------------------------------------------
# East edge, clk_rx outputs
# ----------------------------------------------------------------------
# The edge fills from its north end, tap port first, so that the sample
# bus lies as near to the middle of the history stack as the tap run lets.
set tap_strobe_y [expr {$core_height - $run_end}]
set tap_coef     [port_bits tap_coef]
set tap_coef_y   [expr {$tap_strobe_y - $run_gap - ([llength $tap_coef] - 1) * 0.24}]
set eq_data      [port_bits eq_data]
set eq_data_y    [expr {$tap_coef_y - $run_gap - ([llength $eq_data] - 1) * 0.24}]

place_run east $eq_data                      $eq_data_y    0.24
place_run east $tap_coef                     $tap_coef_y   0.24
place_run east [port_bits tap_strobe]        $tap_strobe_y 0.00

# ----------------------------------------------------------------------
# West edge, clk_rx inputs
# ----------------------------------------------------------------------
# The sample bus enters and leaves at the same heights, so it runs straight
# across the block.
set rx_top [expr {$eq_data_y + ([llength $eq_data] - 1) * 0.24}]

place_run west [port_bits rx_data]           $eq_data_y                         0.24
place_run west [port_bits rx_burst]          [expr {$rx_top + $run_gap}]        0.00
place_run west [port_bits clk_rx]            [expr {$rx_top + 2 * $run_gap}]    0.00
place_run west [port_bits rst_rx_n]          [expr {$rx_top + 3 * $run_gap}]    0.00

# ----------------------------------------------------------------------
# North edge, register port over its region
# ----------------------------------------------------------------------
set register_ports [concat \
  [port_bits reg_req] [port_bits reg_wr] [port_bits reg_addr] [port_bits reg_wdata] \
  [port_bits reg_ack] [port_bits reg_rdata] [port_bits clk_reg] [port_bits rst_reg_n]]
lassign [dict get $regions registers] x0 - x1 -
place_run north $register_ports [centred_start $register_ports $::register_pitch [expr {($x0 + $x1) / 2}]] $::register_pitch

# ----------------------------------------------------------------------
# South edge, clk_sol and test, under the solver
# ----------------------------------------------------------------------
set south_ports [concat \
  [port_bits clk_sol] [port_bits rst_sol_n] [port_bits scan_en] [port_bits test_mode] \
  [port_bits scan_in] [port_bits scan_out]]
lassign [dict get $regions solver] x0 - x1 -
place_run south $south_ports [centred_start $south_ports 0.48 [expr {($x0 + $x1) / 2}]] 0.48
