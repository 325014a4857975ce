# ======================================================================
# write_lef.tcl  Abstract LEF of the final layout
# ======================================================================

proc fail {reason} {
  puts "FAIL write_lef: $reason"
  exit 1
}

foreach name {DB OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
}
if {[catch {read_db $::env(DB)} message]} {
  fail "cannot read $::env(DB): $message"
}

# Obstructions keep the drawn shapes of each layer, not a whole-layer
# blockage, because a bloated M9 covers the supply pins that the chip
# grid lands on.
set lef $::env(OUT)/vnle_trainer.lef
file mkdir $::env(OUT)
if {[catch {write_abstract_lef $lef} message]} {
  fail "cannot write $lef: $message"
}
puts "Abstract LEF written to $lef"
puts "PASS write_lef"
