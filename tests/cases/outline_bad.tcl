# ======================================================================
# outline_bad.tcl  Outline grown and turned, a signal on M8
# ======================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Die and core grown by 5% each way, which leaves utilization inside the
# old limits of 45% to 65% but under 51%, then turned on their side
foreach {get set} {getDieArea setDieArea getCoreArea setCoreArea} {
  set box    [$block $get]
  set width  [expr {round(1.05 * [$box dx])}]
  set height [expr {round(1.05 * [$box dy])}]
  $block $set [odb::new_Rect [$box yMin] [$box xMin] [expr {[$box yMin] + $height}] [expr {[$box xMin] + $width}]]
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
puts "Damaged: outline grown and turned, [$net getName] routed on M8"
