# ======================================================================
# write_sdc.tcl  Constraints of one mode as the block is timed
# ======================================================================

proc fail {reason} {
  puts "FAIL write_sdc: $reason"
  exit 1
}

foreach name {DB MODE SPEF_SS SPEF_FF OUT FLOW_HOME LIBERTY_COPIES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
}
set mode $::env(MODE)
set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/scripts/handoff/libraries.tcl
if {![file readable $root/constraints/$mode.sdc]} {
  fail "no constraints for mode '$mode'"
}

# ----------------------------------------------------------------------
# Both corners in one session
# ----------------------------------------------------------------------
# The port budgets name the register clock pin nearest the mean arrival,
# and with both corners loaded that pin is chosen right at each of them.
define_corners SS FF
suppress_message STA 1212
foreach corner {SS FF} {
  foreach library [corner_libraries $corner $::env(LIBERTY_COPIES)] {
    if {[catch {read_liberty -corner $corner $library} message]} {
      fail "cannot read $library: $message"
    }
  }
}
if {[catch {read_db $::env(DB)} message]} {
  fail "cannot read $::env(DB): $message"
}

proc load_parasitics {} {
  foreach corner {SS FF} {
    set spef $::env(SPEF_$corner)
    if {[catch {read_spef -corner $corner $spef} message]} {
      fail "cannot read $spef: $message"
    }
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
set sdc $::env(OUT)/vnle_trainer_$mode.sdc
if {[catch {write_sdc -no_timestamp -digits 3 $sdc} message]} {
  fail "cannot write $sdc: $message"
}

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------
# Worst slack at each corner for the log, and the mean arrival that the
# port budgets count from.
set scale [sta::time_sta_ui 1e-12]
foreach corner {SS FF} {
  foreach {check side} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      fail "no $check path is timed at $corner"
    }
    puts [format "%-3s %-6s worst slack %9.3f ps at %s" $corner $check \
      [expr {[get_property $path slack] / $scale}] [get_full_name [get_property $path endpoint]]]
  }
}

set stream [open $::env(OUT)/check/mean_arrival_$mode.csv w]
puts $stream "clock,corner,mean_ps"
foreach clock {clk_sol clk_rx clk_reg} {
  foreach corner {SS FF} {
    set mean [mean_clock_arrival $clock $corner]
    puts $stream [format "%s,%s,%.2f" $clock $corner $mean]
    puts [format "%-8s %-3s mean register arrival %7.2f ps" $clock $corner $mean]
  }
}
close $stream

puts "Constraints of mode $mode written to $sdc"
puts "PASS write_sdc"
