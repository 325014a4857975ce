# ======================================================================
# dump_placement.tcl  Instance boxes and unit names of a database
# ======================================================================
# openroad -exit dump_placement.tcl, with ODB and OUT in the environment

read_db $::env(ODB)
set block  [ord::get_db_block]
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set out    [open $::env(OUT) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isEndCap]} continue
  set name [$inst getName]
  if {[$master isBlock]} {
    set unit macro
  } elseif {[regexp {^(u_[a-z_]+|g_lane|g_bank)} $name -> unit]} {
  } else {
    set unit other
  }
  set box [$inst getBBox]
  puts $out [format "%s %.3f %.3f %.3f %.3f" $unit \
    [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
    [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}
close $out
