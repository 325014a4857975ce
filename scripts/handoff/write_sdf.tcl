# ======================================================================
# write_sdf.tcl  SDF of the final netlist at one corner
# ======================================================================

proc fail {reason} {
  puts "FAIL write_sdf: $reason"
  exit 1
}

foreach name {DB CORNER SPEF OUT FLOW_HOME LIBERTY_COPIES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
}
set corner $::env(CORNER)
set root   [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/scripts/handoff/libraries.tcl
if {$corner ni {SS FF}} {
  fail "CORNER is '$corner', want SS or FF"
}

# ----------------------------------------------------------------------
# One corner a session
# ----------------------------------------------------------------------
# With several corners loaded, every view gets the slow corner's delays.
suppress_message STA 1212
foreach library [corner_libraries $corner $::env(LIBERTY_COPIES)] {
  if {[catch {read_liberty $library} message]} {
    fail "cannot read $library: $message"
  }
}
if {[catch {read_db $::env(DB)} message]} {
  fail "cannot read $::env(DB): $message"
}

proc load_parasitics {} {
  if {[catch {read_spef $::env(SPEF)} message]} {
    fail "cannot read $::env(SPEF): $message"
  }
}
load_parasitics

# The port drivers and loads of the constraints set the slews at the
# block's edge. Both modes give the same ones, and case analysis changes
# no delay, so one SDF serves both modes.
unset -nocomplain ::env(SDC_SCAN_FREE)
set ::clock_tree_built 1
cd $root
if {[catch {read_sdc constraints/func.sdc} message]} {
  fail "cannot read constraints/func.sdc: $message"
}
set_propagated_clock [all_clocks]
load_parasitics

# ----------------------------------------------------------------------
# Delays
# ----------------------------------------------------------------------
set sdf     $::env(OUT)/vnle_trainer_$corner.sdf
set written $sdf.[pid]
if {[catch {write_sdf -digits 3 -no_timestamp $written} message]} {
  fail "cannot write $sdf: $message"
}

# OpenSTA's reader matches no condition whose last name follows a space,
# as in "(A1 & A2)", and that arc then keeps the unconditional delay. The
# conditions of the delay entries are therefore written without spaces.
set input  [open $written]
set output [open $sdf w]
set cells      0
set conditions 0
while {[gets $input line] >= 0} {
  if {[regexp {^(\s*\(COND )(.*)$} $line -> head condition]} {
    set line $head[string map {" " ""} $condition]
    incr conditions
  } elseif {[string match "*(CELLTYPE *" $line]} {
    incr cells
  }
  puts $output $line
}
close $input
close $output
file delete $written
if {$cells == 0} {
  fail "no cells in $sdf"
}

puts "SDF of corner $corner: $cells cell entries, $conditions conditional delays, written to $sdf"
puts "PASS write_sdf"
