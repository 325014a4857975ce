# ======================================================================
# write_model.tcl  Liberty timing model of one mode and corner
# ======================================================================

proc fail {reason} {
  puts "FAIL write_model: $reason"
  exit 1
}

foreach name {DB MODE CORNER SPEF OUT FLOW_HOME LIBERTY_COPIES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
}
set mode   $::env(MODE)
set corner $::env(CORNER)
set root   [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/scripts/handoff/libraries.tcl
if {$corner ni {SS FF}} {
  fail "CORNER is '$corner', want SS or FF"
}
if {$mode ni {func shift}} {
  fail "MODE is '$mode', want func or shift"
}

# ----------------------------------------------------------------------
# One corner only
# ----------------------------------------------------------------------
# With several corners loaded, write_timing_model gives every view the slow
# corner's clock-to-output, which would hide hold misses at the chip top.
suppress_message STA 1212
foreach library [corner_libraries $corner $::env(LIBERTY_COPIES)] {
  if {[catch {read_liberty $library} message]} {
    fail "cannot read $library: $message"
  }
}
if {[catch {read_db $::env(DB)} message]} {
  fail "cannot read $::env(DB): $message"
}
if {[catch {read_spef $::env(SPEF)} message]} {
  fail "cannot read $::env(SPEF): $message"
}

# ----------------------------------------------------------------------
# Constraints without port drivers
# ----------------------------------------------------------------------
# write_timing_model counts a clock port's driving cell into every arc,
# about 25 ps on ASAP7, so the model is written from a copy of the mode's
# constraints without set_driving_cell. The chip's own drivers are timed
# at the top.
set stream [open $root/constraints/$mode.sdc]
set lines  [split [read $stream] \n]
close $stream
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] != [llength $lines] - 1} {
  fail "constraints/$mode.sdc has [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines, want 1"
}
file mkdir $::env(OUT)/check
set sdc $::env(OUT)/check/${mode}_model.sdc
set stream [open $sdc w]
puts $stream [join $kept \n]
close $stream

unset -nocomplain ::env(SDC_SCAN_FREE)
set ::clock_tree_built 1
cd $root
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# ----------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------
set model $::env(OUT)/vnle_trainer_${mode}_$corner.lib
if {[catch {write_timing_model -library_name vnle_trainer_${mode}_$corner -cell_name vnle_trainer $model} message]} {
  fail "cannot write $model: $message"
}
# write_timing_model writes the supply ports as plain inputs. They become
# pg_pin groups, so that a chip netlist links the block's signals only.
set stream [open $model]
set text   [read $stream]
close $stream
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  fail "no nom_voltage in $model"
}
set supplies 0
foreach {name type} {VDD primary_power VSS primary_ground} {
  set group "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }"
  incr supplies [regsub "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}" $text $group text]
}
if {$supplies != 2} {
  fail "found $supplies of the supply pins VDD and VSS in $model"
}
regsub {(nom_voltage\s*:\s*[0-9.]+;)} $text "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);" text
set stream [open $model w]
puts -nonewline $stream $text
close $stream

# Mean register arrival from the clock port without a driver, as the
# model counts it
set stream [open $::env(OUT)/check/mean_arrival_model_${mode}_$corner.csv w]
puts $stream "clock,corner,mean_ps"
foreach clock {clk_sol clk_rx clk_reg} {
  puts $stream [format "%s,%s,%.2f" $clock $corner [mean_clock_arrival $clock]]
}
close $stream

puts "Timing model of corner $corner, mode $mode, written to $model"
puts "PASS write_model"
