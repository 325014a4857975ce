# ======================================================================
# power_table.tcl  Instance power of a new database from an old run
# ======================================================================
# openroad -exit power_table.tcl, with DB, SOURCE (instances.tsv of a
# power run) and OUT in the environment. An instance takes its own power
# where its name is in SOURCE and the mean of its cell otherwise, so that
# scripts/ir_estimate.tcl can judge a floorplan before its power run.

foreach name {DB SOURCE OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "power_table.tcl: environment variable $name is not set"
  }
}
read_db $::env(DB)

# ----------------------------------------------------------------------
# Old table
# ----------------------------------------------------------------------
set table [open $::env(SOURCE)]
gets $table header
set by_name [dict create]
set by_cell [dict create]
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  set watts  [lindex $fields end]
  dict set by_name [lindex $fields 0] $watts
  dict lappend by_cell [lindex $fields 1] $watts
}
close $table

# ----------------------------------------------------------------------
# New table
# ----------------------------------------------------------------------
set stream  [open $::env(OUT) w]
puts $stream $header
set named   0
set averaged 0
set missing {}
set total   0.0
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set cell [[$inst getMaster] getName]
  if {[dict exists $by_name $name]} {
    set watts [dict get $by_name $name]
    incr named
  } elseif {[dict exists $by_cell $cell]} {
    set values [dict get $by_cell $cell]
    set watts  [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    incr averaged
  } else {
    lappend missing $name
    continue
  }
  set total [expr {$total + $watts}]
  puts $stream "$name\t$cell\t0\t0\t0\t$watts"
}
close $stream

puts [format "power_table.tcl: %d by name, %d by cell mean, %d without power (%s), %.2f mW" \
  $named $averaged [llength $missing] [lrange $missing 0 4] [expr {$total * 1e3}]]
