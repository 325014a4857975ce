# ======================================================================
# write_sdc.tcl  Constraints of one mode as the block is timed
# ======================================================================

proc fail {reason} {
  puts "FAIL write_sdc: $reason"
  exit 1
}

foreach name {DB MODE CORNER SPEF OUT FLOW_HOME LIBERTY_COPIES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
}
set mode   $::env(MODE)
set corner $::env(CORNER)
if {$corner ni {SS FF}} {
  fail "CORNER is '$corner', want SS or FF"
}
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/scripts/handoff/libraries.tcl
if {![file readable $root/constraints/$mode.sdc]} {
  fail "no constraints for mode '$mode'"
}

# ----------------------------------------------------------------------
# One corner a session
# ----------------------------------------------------------------------
# The port budgets name the register clock pin nearest the mean arrival,
# as sign-off chooses it at the one corner that it times. With both
# corners loaded, one pin serves both and misses a corner's mean: run 08's
# clk_rx pin sat 0.36 ps after the mean at FF, and an input path's hold
# read 0.5 ps off sign-off. Each corner therefore has its own SDC.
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

# Parasitics come first for the mean arrival, and again after the SDC,
# because OpenSTA times a port load set after them wrongly until then.
unset -nocomplain ::env(SDC_SCAN_FREE)
set ::clock_tree_built 1
cd $root
if {[catch {read_sdc constraints/$mode.sdc} message]} {
  fail "cannot read constraints/$mode.sdc: $message"
}
set_propagated_clock [all_clocks]
load_parasitics

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
file mkdir $::env(OUT)/check
set sdc $::env(OUT)/vnle_trainer_${mode}_$corner.sdc
if {[catch {write_sdc -no_timestamp -digits 3 $sdc} message]} {
  fail "cannot write $sdc: $message"
}

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------
# Worst slack of the corner for the log, and the mean arrival that the
# port budgets count from.
set scale [sta::time_sta_ui 1e-12]
foreach {check side} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    fail "no $check path is timed at $corner"
  }
  puts [format "%-3s %-6s worst slack %9.3f ps at %s" $corner $check \
    [expr {[get_property $path slack] / $scale}] [get_full_name [get_property $path endpoint]]]
}

set stream [open $::env(OUT)/check/mean_arrival_${mode}_$corner.csv w]
puts $stream "clock,corner,mean_ps"
foreach clock {clk_sol clk_rx clk_reg} {
  set mean [mean_clock_arrival $clock]
  puts $stream [format "%s,%s,%.2f" $clock $corner $mean]
  puts [format "%-8s %-3s mean register arrival %7.2f ps" $clock $corner $mean]
}
close $stream

puts "Constraints of mode $mode at $corner written to $sdc"
puts "PASS write_sdc"
