# ======================================================================
# pin_order_bad.tcl  Edge pins moved against flow/pins.tcl
# ======================================================================

set block  [ord::get_db_block]
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

proc pin_center {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  list [expr {([$box xMin] + [$box xMax]) / 2 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2 / $::micron}]
}

# Bits 200 and 201 of rx_data exchanged
set low  [pin_center {rx_data[200]}]
set high [pin_center {rx_data[201]}]
place_pin -pin_name {rx_data[200]} -layer M4 -location $high -pin_size {0.240 0.024} -force_to_die_boundary
place_pin -pin_name {rx_data[201]} -layer M4 -location $low -pin_size {0.240 0.024} -force_to_die_boundary

# tap_strobe moved to the north edge
set top [expr {[[$block getDieArea] yMax] / $micron}]
place_pin -pin_name tap_strobe -layer M5 -location [list 100.0 $top] -pin_size {0.024 0.240} -force_to_die_boundary

# rx_burst lifted from M4 to M6 at its place
place_pin -pin_name rx_burst -layer M6 -location [pin_center rx_burst] -pin_size {0.240 0.032} -force_to_die_boundary

puts "Damaged: rx_data\[200\] and \[201\] exchanged, tap_strobe on the north edge, rx_burst on M6"
