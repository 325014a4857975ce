# ======================================================================
# outline_bad.tcl  Outline turned east to west, a signal on M8
# ======================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Die and core turned on their side
foreach {get set} {getDieArea setDieArea getCoreArea setCoreArea} {
  set box [$block $get]
  $block $set [odb::new_Rect [$box yMin] [$box xMin] [$box yMax] [$box xMax]]
}

# One signal net routed from M7 up to M8
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} break
}
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M7] ROUTED
$encoder addPoint 10000 10000
$encoder addPoint 20000 10000
$encoder addTechVia [$tech findVia VIA78]
$encoder addPoint 20000 30000
$encoder end
puts "Damaged: outline turned, [$net getName] routed on M8"
