# ======================================================================
# check_netlist.tcl  Netlist, parasitics and constraints read back
# ======================================================================

proc fail {reason} {
  puts "FAIL check_netlist: $reason"
  exit 1
}

foreach name {NETLIST SPEF SDC CORNER MODE REFERENCE FLOW_HOME LIBERTY_COPIES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
}
set corner $::env(CORNER)
set mode   $::env(MODE)
set root   [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/scripts/handoff/libraries.tcl
foreach name {NETLIST SPEF SDC REFERENCE} {
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}

# ----------------------------------------------------------------------
# Cells, netlist, constraints and parasitics
# ----------------------------------------------------------------------
# Plain OpenSTA, as a chip team would time the block flat. The hand-off
# SDC sources nothing, since its port budgets name their reference pins.
suppress_msg 1212
foreach library [corner_libraries $corner $::env(LIBERTY_COPIES)] {
  if {[catch {read_liberty $library} message]} {
    fail "cannot read $library: $message"
  }
}
if {[catch {read_verilog $::env(NETLIST)} message]} {
  fail "cannot read $::env(NETLIST): $message"
}
if {[catch {link_design vnle_trainer} message]} {
  fail "cannot link vnle_trainer: $message"
}
if {[catch {read_sdc $::env(SDC)} message]} {
  fail "cannot read $::env(SDC): $message"
}
if {[catch {read_spef $::env(SPEF)} message]} {
  fail "cannot read $::env(SPEF): $message"
}

# A damaged copy for the test of this script
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  if {[catch {source $::env(CASE)} message]} {
    fail "cannot apply $::env(CASE): $message"
  }
}

set failures {}
set instances [llength [get_cells *]]
set ports     [llength [get_ports *]]
puts "Netlist: $instances instances, $ports ports"

# Only the drivers of unloaded nets may stay without parasitics.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
  fail "no annotation report for $::env(SPEF)"
}
set nets [llength [get_nets *]]
puts "Parasitics: $bare of $nets nets' drivers without annotation"
if {$bare > 0.02 * $nets} {
  lappend failures "$::env(SPEF) leaves $bare drivers of $nets nets unannotated"
}

# ----------------------------------------------------------------------
# Slack against sign-off
# ----------------------------------------------------------------------
# The reference is the sign-off run's slack on the same database with the
# committed SDC and the same parasitics. A netlist, SPEF or SDC that lost
# anything moves it.
set stream [open $::env(REFERENCE)]
set reference [dict create]
foreach line [lrange [split [string trim [read $stream]] \n] 1 end] {
  lassign [split $line ,] row_corner check group slack endpoint
  if {$row_corner eq $corner && $group eq "all"} {
    dict set reference $check [list $slack $endpoint]
  }
}
close $stream

set scale     [sta::time_sta_ui 1e-12]
set tolerance 0.5
foreach {check side} {setup max hold min} {
  if {![dict exists $reference $check]} {
    fail "no $check reference at $corner in $::env(REFERENCE)"
  }
  set expected [lindex [dict get $reference $check] 0]
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    lappend failures "no $check path is timed"
    continue
  }
  set slack    [expr {[get_property $path slack] / $scale}]
  set endpoint [get_full_name [get_property $path endpoint]]
  set count    [sta::endpoint_violation_count $side]
  puts [format "%-6s worst slack %9.3f ps at %s, %d endpoints below 0 (sign-off: %.3f ps)" \
    $check $slack $endpoint $count $expected]
  if {abs($slack - $expected) > $tolerance} {
    lappend failures [format "%s slack %.3f ps, sign-off gives %.3f ps" $check $slack $expected]
  }
}

# ----------------------------------------------------------------------
# Constraint coverage
# ----------------------------------------------------------------------
sta::redirect_string_begin
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
  puts $setup_report
  lappend failures "check_setup reports clocks or loops"
}

# check_setup counts an endpoint that only a set_max_delay from a port
# bounds (the reset bypass in shift mode) as unconstrained. Only one that
# no path reaches at all fails.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set endpoint_report [sta::redirect_string_end]
set bounded {}
set open_ends {}
foreach {- name} [regexp -all -inline -line {^\s+(\S+)$} $endpoint_report] {
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && [llength [find_timing_paths -to $pin -path_delay max]]} {
    lappend bounded $name
  } else {
    lappend open_ends $name
  }
}
if {[llength $bounded]} {
  puts "Endpoints bounded only by a path delay: [join $bounded {, }]"
}
if {[llength $open_ends]} {
  lappend failures "[llength $open_ends] unconstrained endpoints (first [lindex $open_ends 0])"
}

puts ""
puts "Corner $corner, mode $mode: [file tail $::env(NETLIST)], [file tail $::env(SPEF)], [file tail $::env(SDC)]"
if {[llength $failures]} {
  fail [join $failures ", "]
}
puts "PASS check_netlist"
