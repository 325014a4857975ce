# ======================================================================
# cell_mix.tcl  Threshold-voltage mix of the standard cells
# ======================================================================

proc fail {reason} {
  puts "FAIL cell_mix: $reason"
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

# ----------------------------------------------------------------------
# Cells by threshold and kind
# ----------------------------------------------------------------------
# The threshold is the suffix of the master name. Taps (CORE WELLTAP),
# fill and decap (CORE SPACER) and macros are physical only and are left
# out of the share.
set counts [dict create]
foreach kind {logic physical} {
  foreach threshold {L R SL other} {
    dict set counts $kind $threshold 0
  }
}
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> threshold]} {
    set threshold other
  }
  set kind [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER} ? "physical" : "logic"}]
  dict set counts $kind $threshold [expr {[dict get $counts $kind $threshold] + 1}]
}

set logic [tcl::mathop::+ {*}[dict values [dict get $counts logic]]]
set all   [expr {$logic + [tcl::mathop::+ {*}[dict values [dict get $counts physical]]]}]
if {$logic == 0} {
  fail "no logic cells in $::env(DB)"
}
set share      [expr {100.0 * [dict get $counts logic SL] / $logic}]
set share_all  [expr {100.0 * ([dict get $counts logic SL] + [dict get $counts physical SL]) / ($all + $macros)}]

puts ""
puts "Cell mix of [file tail $::env(DB)]"
puts ""
puts [format "%-10s %10s %10s %10s %10s %10s" "" LVT RVT SLVT other total]
foreach kind {logic physical} {
  set row [dict get $counts $kind]
  puts [format "%-10s %10d %10d %10d %10d %10d" $kind {*}[dict values $row] [tcl::mathop::+ {*}[dict values $row]]]
}
puts [format "%-10s %10d" macros $macros]
puts ""
puts [format "SLVT share of logic cells        %6.2f %%  (limit at most 25%%)" $share]
puts [format "SLVT share of every instance     %6.2f %%  (taps, fill, decap and macros counted)" $share_all]

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
puts ""
if {[dict get $counts logic other] > 0} {
  fail "[dict get $counts logic other] logic cells of no known threshold"
}
if {$share > 25.0} {
  fail [format "SLVT is %.2f%% of %d logic cells" $share $logic]
}
puts "PASS cell_mix"
