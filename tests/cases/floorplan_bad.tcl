# ======================================================================
# floorplan_bad.tcl  Deliberately damaged floorplan for its check
# ======================================================================

set block [ord::get_db_block]

# History macro 0 turned to face west, away from the regressor
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [string match *ram0* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}

# Bits 0 and 1 of rx_data exchanged
proc pin_center {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  list [expr {([$box xMin] + [$box xMax]) / 2 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]
}
set bit0 [pin_center {rx_data[0]}]
set bit1 [pin_center {rx_data[1]}]
place_pin -pin_name {rx_data[0]} -layer M4 -location $bit1 -pin_size {0.240 0.024} -force_to_die_boundary
place_pin -pin_name {rx_data[1]} -layer M4 -location $bit0 -pin_size {0.240 0.024} -force_to_die_boundary

# scan_out[3] moved to the north edge
set die [$block getDieArea]
place_pin -pin_name {scan_out[3]} -layer M5 -pin_size {0.024 0.240} -force_to_die_boundary \
  -location [list 80.0 [expr {[$die yMax] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
