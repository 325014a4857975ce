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

# Places ports on one edge of the die, one pitch apart, from a start in plan
# coordinates that stretches with the core.
proc place_run {edge ports start pitch} {
  set block   [ord::get_db_block]
  set micron  [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set core    [$block getCoreArea]
  set die     [$block getDieArea]
  set scale_x [expr {([$core xMax] - [$core xMin]) / $micron / $::plan_width}]
  set scale_y [expr {([$core yMax] - [$core yMin]) / $micron / $::plan_height}]
  set offset  0.0
  foreach port $ports {
    set along_x [expr {[$core xMin] / $micron + $start * $scale_x + $offset}]
    set along_y [expr {[$core yMin] / $micron + $start * $scale_y + $offset}]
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

# ----------------------------------------------------------------------
# West edge, clk_rx inputs
# ----------------------------------------------------------------------
# The sample bus enters and leaves at the same heights, so it runs straight
# across the block.
place_run west [port_bits rx_data]                          4.00 0.24
place_run west [port_bits rx_burst]                       100.00 0.00
place_run west [port_bits clk_rx]                         102.00 0.00
place_run west [port_bits rst_rx_n]                       104.00 0.00

# ----------------------------------------------------------------------
# East edge, clk_rx outputs
# ----------------------------------------------------------------------
place_run east [port_bits eq_data]                          4.00 0.24
place_run east [port_bits tap_coef]                       100.00 0.24
place_run east [port_bits tap_strobe]                     152.00 0.00

# ----------------------------------------------------------------------
# North edge, register port over its region
# ----------------------------------------------------------------------
set register_ports [concat \
  [port_bits reg_req] [port_bits reg_wr] [port_bits reg_addr] [port_bits reg_wdata] \
  [port_bits reg_ack] [port_bits reg_rdata] [port_bits clk_reg] [port_bits rst_reg_n]]
place_run north $register_ports                            31.00 0.288

# ----------------------------------------------------------------------
# South edge, clk_sol and test
# ----------------------------------------------------------------------
set south_ports [concat \
  [port_bits clk_sol] [port_bits rst_sol_n] [port_bits scan_en] [port_bits test_mode] \
  [port_bits scan_in] [port_bits scan_out]]
place_run south $south_ports                               50.00 0.48
