# ======================================================================
# check_lef.tcl  Abstract LEF read back against the layout
# ======================================================================

proc fail {reason} {
  puts "FAIL check_lef: $reason"
  exit 1
}

foreach name {DB LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}
if {[catch {read_db $::env(DB)} message]} {
  fail "cannot read $::env(DB): $message"
}
set libraries [[ord::get_db] getLibs]
if {[catch {read_lef -library $::env(LEF)} message]} {
  fail "cannot read $::env(LEF): $message"
}

set block  [ord::get_db_block]
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set master ""
foreach library [[ord::get_db] getLibs] {
  if {$library ni $libraries} {
    set master [$library findMaster vnle_trainer]
  }
}
if {$master eq "" || $master eq "NULL"} {
  fail "no macro vnle_trainer in $::env(LEF)"
}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------
set failures {}
set die [$block getDieArea]
if {[$master getType] ne "BLOCK"} {
  lappend failures "macro class is [$master getType], want BLOCK"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend failures [format "size %.3f x %.3f um, the die is %.3f x %.3f um" \
    [expr {[$master getWidth] / $micron}] [expr {[$master getHeight] / $micron}] \
    [expr {[$die dx] / $micron}] [expr {[$die dy] / $micron}]]
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
# Shapes as layer and box in database units, from the die's corner
proc shapes {boxes} {
  lsort [lmap box $boxes {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
}

set x0 [$die xMin]
set y0 [$die yMin]
set checked 0
foreach bterm [$block getBTerms] {
  set name  [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend failures "$name is missing in the LEF"
    continue
  }
  if {[$mterm getSigType] ne [$bterm getSigType]} {
    lappend failures "$name is [$mterm getSigType] in the LEF and [$bterm getSigType] in the layout"
  }
  if {[$mterm getIoType] ne [$bterm getIoType]} {
    lappend failures "$name is [$mterm getIoType] in the LEF and [$bterm getIoType] in the layout"
  }
  set drawn {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend drawn [list [[$box getTechLayer] getName] \
        [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]
    }
  }
  set abstract {}
  foreach mpin [$mterm getMPins] {
    lappend abstract {*}[shapes [$mpin getGeometry]]
  }
  if {[lsort $drawn] ne [lsort $abstract]} {
    lappend failures "$name has shapes [lrange [lsort $abstract] 0 1] in the LEF, [lrange [lsort $drawn] 0 1] in the layout"
  }
  incr checked
}
foreach mterm [$master getMTerms] {
  if {[$block findBTerm [$mterm getName]] eq "NULL"} {
    lappend failures "[$mterm getName] of the LEF is no port of the layout"
  }
}

set layers [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
puts [format "LEF %s: macro vnle_trainer, class %s, %.3f x %.3f um" [file tail $::env(LEF)] [$master getType] \
  [expr {[$master getWidth] / $micron}] [expr {[$master getHeight] / $micron}]]
puts "Pins: $checked of [llength [$block getBTerms]] ports compared with [file tail $::env(DB)]"
puts "Obstructions on [join $layers {, }]"

puts ""
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL check_lef: $failure"
  }
  fail "[llength $failures] differences from the layout"
}
puts "PASS check_lef"
