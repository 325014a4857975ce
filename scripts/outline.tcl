# ======================================================================
# outline.tcl  Outline, aspect, utilization and signal layers
# ======================================================================

proc fail {reason} {
  puts "FAIL outline: $reason"
  exit 1
}

if {![info exists ::env(DB)] || $::env(DB) eq ""} {
  fail "environment variable DB is not set"
}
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
set tech   [ord::get_db_tech]
set micron [expr {double([$tech getDbUnitsPerMicron])}]
set core   [$block getCoreArea]
set die    [$block getDieArea]
set failures {}

# ----------------------------------------------------------------------
# Outline and aspect
# ----------------------------------------------------------------------
set width  [expr {[$core dx] / $micron}]
set height [expr {[$core dy] / $micron}]
if {$width <= 0.0 || $height <= 0.0} {
  fail "empty core area in $::env(DB)"
}
set aspect [expr {$height / $width}]
if {$width >= $height} {
  lappend failures [format "core %.2f um wide and %.2f um high, not long north to south" $width $height]
}
if {$aspect < 1.4 || $aspect > 1.6} {
  lappend failures [format "aspect %.3f outside 1.4 to 1.6" $aspect]
}

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------
# Both counts are held to 53% within 2 points. The own count takes the
# standard cells and taps over the core less the macros, and the sign-off
# count takes cells, taps and macros over the whole core, as the figure
# utilisation_pct of the sign-off run does. Fill and decap (CORE SPACER)
# count in neither.
set cells  0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macros [expr {$macros + [[$inst getBBox] getDX] * double([[$inst getBBox] getDY])}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cells [expr {$cells + [$master getWidth] * double([$master getHeight])}]
  }
}
set core_area [expr {[$core dx] * double([$core dy])}]
set free      [expr {$core_area - $macros}]
if {$free <= 0.0} {
  fail "the macros fill the core"
}
set utilization         [expr {100.0 * $cells / $free}]
set signoff_utilization [expr {100.0 * ($cells + $macros) / $core_area}]

set lowest  51.0
set highest 55.0
foreach {label value} [list "own count" $utilization "sign-off count" $signoff_utilization] {
  if {$value < $lowest || $value > $highest} {
    lappend failures [format "utilization %.1f%% (%s) outside %.0f%% to %.0f%%" $value $label $lowest $highest]
  }
}

puts ""
puts "Outline of [file tail $::env(DB)]"
puts ""
puts [format "%-24s %8.2f x %8.2f um" die [expr {[$die dx] / $micron}] [expr {[$die dy] / $micron}]]
puts [format "%-24s %8.2f x %8.2f um" core $width $height]
puts [format "%-24s %8.3f      (target 1.5, limits 1.4 to 1.6)" "aspect height/width" $aspect]
puts [format "%-24s %8.1f um2" "cells and taps" [expr {$cells / ($micron * $micron)}]]
puts [format "%-24s %8.1f um2" "macros" [expr {$macros / ($micron * $micron)}]]
puts [format "%-24s %8.1f %%    (core less macros; target 53%%, limits %.0f%% to %.0f%%)" \
  "utilization, own" $utilization $lowest $highest]
puts [format "%-24s %8.1f %%    (macros counted, whole core; same limits)" \
  "utilization, sign-off" $signoff_utilization]

# ----------------------------------------------------------------------
# Signal layers
# ----------------------------------------------------------------------
# M8 and M9 carry the power straps and the block's supply pins only.
set top_level [[$tech findLayer M7] getRoutingLevel]
set routed    0
set above     {}
set decoder   [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set layers {}
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$wire isGlobalWire]} {
    incr routed
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL"} {
        lappend layers $layer
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend layers [$box getTechLayer]
      }
    }
  }
  foreach layer [lsort -unique $layers] {
    if {[$layer getRoutingLevel] > $top_level} {
      lappend above "[$net getName] on [$layer getName]"
      break
    }
  }
}

puts ""
if {$routed == 0} {
  puts "No signal net is routed, so the signal layers are not checked."
} else {
  puts [format "%-24s %8d" "routed signal nets" $routed]
  puts [format "%-24s %8d      (limit none above M7)" "nets above M7" [llength $above]]
  foreach line [lrange $above 0 9] {
    puts "  $line"
  }
  if {[llength $above]} {
    lappend failures "[llength $above] signal nets above M7 (first [lindex $above 0])"
  }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
puts ""
if {[llength $failures]} {
  fail [join $failures ", "]
}
puts "PASS outline"
