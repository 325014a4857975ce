# ======================================================================
# pin_order.tcl  Edge pin order of the layout against pins.tcl
# ======================================================================

proc fail {reason} {
  puts "FAIL pin_order: $reason"
  exit 1
}

foreach name {DB OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
}
set root [file dirname [file dirname [file normalize [info script]]]]
if {![file readable $::env(DB)]} {
  fail "cannot read $::env(DB)"
}
if {[catch {read_db $::env(DB)} message]} {
  fail "cannot read $::env(DB): $message"
}

# A damaged copy for the test of this script
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  if {[catch {source $::env(CASE)} message]} {
    fail "cannot apply $::env(CASE): $message"
  }
}

set block  [ord::get_db_block]
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die    [$block getDieArea]
set die_x0 [expr {[$die xMin] / $micron}]
set die_y0 [expr {[$die yMin] / $micron}]
set die_x1 [expr {[$die xMax] / $micron}]
set die_y1 [expr {[$die yMax] / $micron}]

# Edge of a point on the die boundary, or an empty string
proc edge_of {x y} {
  set near 0.001
  if {abs($x - $::die_x0) < $near} { return west }
  if {abs($x - $::die_x1) < $near} { return east }
  if {abs($y - $::die_y1) < $near} { return north }
  if {abs($y - $::die_y0) < $near} { return south }
  return ""
}

# Position along an edge, from the south end (west, east) or the west end
# (north, south) of the die
proc along {edge x y} {
  expr {$edge in {west east} ? $y - $::die_y0 : $x - $::die_x0}
}

# ----------------------------------------------------------------------
# Pins in the layout
# ----------------------------------------------------------------------
# Signal ports only; VDD and VSS are the M9 straps.
set actual [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name  [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    dict set actual $name [list "" "" 0.0 [llength $boxes]]
    continue
  }
  set box   [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set x0 [expr {[$box xMin] / $micron}]
  set y0 [expr {[$box yMin] / $micron}]
  set x1 [expr {[$box xMax] / $micron}]
  set y1 [expr {[$box yMax] / $micron}]
  set edge ""
  foreach {x y} [list $x0 $y0 $x1 $y1 $x0 $y1 $x1 $y0] {
    if {[set edge [edge_of $x $y]] ne ""} break
  }
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  dict set actual $name [list $edge $layer [along $edge $x $y] 1]
}

# ----------------------------------------------------------------------
# Pins as flow/pins.tcl places them
# ----------------------------------------------------------------------
# The floorplan script is sourced with place_pin recording its arguments,
# so the intended order comes from the script itself.
set intended [dict create]
rename place_pin floorplan_place_pin
proc place_pin {args} {
  set options [dict create]
  foreach {key value} [lsearch -all -inline -not -exact $args -force_to_die_boundary] {
    dict set options $key $value
  }
  lassign [dict get $options -location] x y
  set edge [edge_of $x $y]
  dict set ::intended [dict get $options -pin_name] [list $edge [dict get $options -layer] [along $edge $x $y]]
}
set ::env(FLOW_SCRIPTS) $root/flow
if {[catch {source $root/flow/pins.tcl} message]} {
  fail "cannot source flow/pins.tcl: $message"
}
rename place_pin ""
rename floorplan_place_pin place_pin

# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------
set failures {}
set drift    0.0
set worst    ""
foreach name [lsort -dictionary [dict keys $actual]] {
  lassign [dict get $actual $name] edge layer position count
  if {$count != 1} {
    lappend failures "$name has $count pin shapes, want 1"
    continue
  }
  if {$edge eq ""} {
    lappend failures "$name is not on the die boundary"
    continue
  }
  if {![dict exists $intended $name]} {
    lappend failures "$name is not placed by flow/pins.tcl"
    continue
  }
  lassign [dict get $intended $name] plan_edge plan_layer plan_position
  if {$layer ne $plan_layer} {
    lappend failures "$name is on $layer, flow/pins.tcl puts it on $plan_layer"
  }
  if {$edge ne $plan_edge} {
    lappend failures "$name is on the $edge edge, flow/pins.tcl puts it on the $plan_edge edge"
  } elseif {abs($position - $plan_position) > $drift} {
    set drift [expr {abs($position - $plan_position)}]
    set worst $name
  }
}
foreach name [dict keys $intended] {
  if {![dict exists $actual $name]} {
    lappend failures "$name from flow/pins.tcl is no port of the layout"
  }
}

# place_pin snaps to the routing tracks, so positions move a little. More
# than one pitch of the densest bus would let two pins trade places.
set drift_limit 0.24
if {$drift > $drift_limit} {
  lappend failures [format "%s is %.3f um from its place in flow/pins.tcl (limit %.2f um)" $worst $drift $drift_limit]
}

set order [dict create]
foreach edge {west east north south} {
  set seen {}
  set plan {}
  dict for {name pin} $actual {
    if {[lindex $pin 0] eq $edge} {
      lappend seen [list $name [lindex $pin 2]]
    }
  }
  dict for {name pin} $intended {
    if {[lindex $pin 0] eq $edge} {
      lappend plan [list $name [lindex $pin 2]]
    }
  }
  set seen [lmap pin [lsort -real -index 1 $seen] {lindex $pin 0}]
  set plan [lmap pin [lsort -real -index 1 $plan] {lindex $pin 0}]
  dict set order $edge $seen
  if {$seen eq $plan} continue
  for {set index 0} {$index < min([llength $seen], [llength $plan])} {incr index} {
    if {[lindex $seen $index] ne [lindex $plan $index]} break
  }
  set found   [expr {$index < [llength $seen] ? [lindex $seen $index] : "no pin"}]
  set expected [expr {$index < [llength $plan] ? [lindex $plan $index] : "no pin"}]
  lappend failures "order on the $edge edge breaks at place $index: $found, flow/pins.tcl has $expected"
}

# ----------------------------------------------------------------------
# Edge tables
# ----------------------------------------------------------------------
# One file an edge, pins in order from the south or west end, positions in
# um from the die's south-west corner.
file mkdir $::env(OUT)
dict for {edge names} $order {
  set stream [open $::env(OUT)/pin_order_$edge.csv w]
  puts $stream "place,port,layer,position_um,planned_um"
  set place 0
  foreach name $names {
    lassign [dict get $actual $name] - layer position
    set planned ""
    if {[dict exists $intended $name]} {
      set planned [format %.3f [lindex [dict get $intended $name] 2]]
    }
    puts $stream [format "%d,%s,%s,%.3f,%s" $place $name $layer $position $planned]
    incr place
  }
  close $stream
}

# ----------------------------------------------------------------------
# Buses
# ----------------------------------------------------------------------
# Bit 0 position, last bit and pitch of every port, in the order of the
# edges. The pitch is given only where every step of the bus is equal.
set buses [dict create]
dict for {edge names} $order {
  foreach name $names {
    set base $name
    set bit  0
    regexp {^(.+)\[(\d+)\]$} $name -> base bit
    lassign [dict get $actual $name] - layer position
    dict lappend buses $base [list $bit $position $edge $layer]
  }
}

set stream [open $::env(OUT)/pin_buses.csv w]
puts $stream [format "# die %.3f %.3f" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
puts $stream "port,edge,layer,bits,bit0_um,last_um,pitch_um"
puts ""
puts [format "%-12s %-6s %-6s %5s %10s %10s %9s" port edge layer bits "bit 0 um" "last um" "pitch um"]
dict for {base bits} $buses {
  set bits  [lsort -integer -index 0 $bits]
  set count [llength $bits]
  lassign [lindex $bits 0] - first edge layer
  set last  [lindex $bits end 1]
  set pitch ""
  if {$count > 1} {
    set steps [lmap a [lrange $bits 0 end-1] b [lrange $bits 1 end] {expr {[lindex $b 1] - [lindex $a 1]}}]
    set low  [tcl::mathfunc::min {*}$steps]
    set high [tcl::mathfunc::max {*}$steps]
    set pitch varies
    if {$high - $low < 0.001} {
      set pitch [format %.3f $low]
    }
  }
  puts $stream [format "%s,%s,%s,%d,%.3f,%.3f,%s" $base $edge $layer $count $first $last $pitch]
  puts [format "%-12s %-6s %-6s %5d %10.3f %10.3f %9s" $base $edge $layer $count $first $last $pitch]
}
close $stream
puts ""
puts [format "Die %.2f x %.2f um. Positions from the die's south-west corner, along the edge." \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
puts [format "Largest distance from the place in flow/pins.tcl: %.3f um (%s)" $drift $worst]
puts "Edge tables written to $::env(OUT)"

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
puts ""
foreach failure $failures {
  puts "FAIL pin_order: $failure"
}
if {[llength $failures]} {
  fail "[llength $failures] differences from flow/pins.tcl"
}
puts "PASS pin_order"
