# ======================================================================
# check_sdf.tcl  Netlist and SDF timed against sign-off
# ======================================================================

proc fail {reason} {
  puts "FAIL check_sdf: $reason"
  exit 1
}

foreach name {NETLIST SDF SDC CORNER MODE REFERENCE FLOW_HOME LIBERTY_COPIES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
}
set corner $::env(CORNER)
set mode   $::env(MODE)
set root   [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/scripts/handoff/libraries.tcl
foreach name {NETLIST SDF SDC REFERENCE} {
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}

# ----------------------------------------------------------------------
# Cells, netlist, constraints and delays
# ----------------------------------------------------------------------
# No parasitics are read, so every delay the paths use comes from the SDF.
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

# Every entry of the SDF must find its arc in the netlist, so the reader's
# warnings count as faults.
sta::redirect_string_begin
set status [catch {read_sdf $::env(SDF)} message]
set warnings [regexp -all -inline -line {^Warning.*$} [sta::redirect_string_end]]
if {$status} {
  fail "cannot read $::env(SDF): $message"
}

set failures {}
puts "Netlist: [llength [get_cells *]] instances, [llength [get_ports *]] ports"
puts "SDF: [llength $warnings] entries that match no arc of the netlist"
if {[llength $warnings]} {
  puts [join [lrange $warnings 0 9] \n]
  lappend failures "[llength $warnings] entries of [file tail $::env(SDF)] match no arc (first: [lindex $warnings 0])"
}

# ----------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------
# Arcs of cells and nets, those from input ports and to output ports, and
# the timing checks. write_sdf has no entry for two kinds, which keep their
# library values: the non-sequential checks between the set and reset pins
# of the reset synchronizers, and the second, conditional pulse-width arc
# of each clock pin of the kit's flip-flops and clock gates.
proc annotation {label command} {
  sta::redirect_string_begin
  {*}$command -report_unannotated -constant_arcs -max_lines 1000000
  set text [sta::redirect_string_end]
  if {![regexp -line {^-+\n\s+(\d+)\s+(\d+)\s+(\d+)\s*$} $text -> total annotated bare]} {
    fail "cannot read the report of [lindex $command 0]"
  }
  set exempt  0
  set missing {}
  foreach {- role from to condition} [regexp -all -inline -line {^ (\S.*?)\s+(\S+) -> (\S+)\s*(\S*)\s*$} $text] {
    if {[string match non-sequential* $role] || ($role eq "width" && $condition ne "")} {
      incr exempt
    } else {
      lappend missing "$role $from -> $to $condition"
    }
  }
  if {$exempt + [llength $missing] != $bare} {
    fail "[lindex $command 0] lists [expr {$exempt + [llength $missing]}] unannotated arcs and counts $bare"
  }
  puts [format "%-17s %7d, %d without a delay from the SDF, %d of them exempt" $label $total $bare $exempt]
  if {$total == 0} {
    return [list "[string tolower $label]: none in the design"]
  }
  if {[llength $missing]} {
    return [list "[string tolower $label]: [llength $missing] of $total unannotated (first [string trim [lindex $missing 0]])"]
  }
  return {}
}
lappend failures {*}[annotation "Cell and net arcs" {report_annotated_delay -cell -net -from_in_ports -to_out_ports}]
lappend failures {*}[annotation "Timing checks" \
  {report_annotated_check -setup -hold -recovery -removal -nochange -width -period}]

# ----------------------------------------------------------------------
# Slack of each path group against sign-off
# ----------------------------------------------------------------------
# The reference is the sign-off run on the final database with the
# extracted parasitics. Its path reports are rounded to 0.1 ps, its
# worst slack of each corner is not. The SDF cannot repeat sign-off
# exactly. Each arc has one delay for each output edge, where the timer
# tells the input edges of a non-unate arc (XOR, XNOR) apart, and each
# setup and hold time holds for one pair of slews. In run 08 that moved a
# group's worst slack by up to 1.7 ps, hence the tolerance of 2 ps.
set stream [open $::env(REFERENCE)]
set reference [dict create]
foreach line [lrange [split [string trim [read $stream]] \n] 1 end] {
  lassign [split $line ,] row_corner check group slack endpoint
  if {$row_corner eq $corner} {
    dict set reference $check $group $slack
  }
}
close $stream

set scale     [sta::time_sta_ui 1e-12]
set tolerance 2.0
puts ""
puts [format "%-6s %-12s %10s %10s %8s  %s" check group "SDF ps" "sign-off" "diff" endpoint]
foreach {check side} {setup max hold min} {
  if {![dict exists $reference $check all]} {
    fail "no $check reference at $corner in $::env(REFERENCE)"
  }
  set groups [dict get $reference $check]
  foreach group [sta::path_group_names] {
    if {![dict exists $groups $group] && \
        [llength [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1]]} {
      lappend failures "$check group '$group' is timed here, not in sign-off"
    }
  }
  dict for {group expected} $groups {
    if {$group eq "all"} {
      set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    } elseif {[sta::is_path_group_name $group]} {
      set paths [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1]
    } else {
      set paths {}
    }
    set path [lindex $paths 0]
    if {$path eq ""} {
      lappend failures "no $check path in group '$group'"
      continue
    }
    set slack    [expr {[get_property $path slack] / $scale}]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts [format "%-6s %-12s %10.3f %10.3f %8.3f  %s" $check $group $slack $expected \
      [expr {$slack - $expected}] $endpoint]
    if {abs($slack - $expected) > $tolerance} {
      lappend failures [format "%s slack of group '%s' %.3f ps, sign-off gives %.3f ps" $check $group $slack $expected]
    }
  }
}

puts ""
puts "Corner $corner, mode $mode: [file tail $::env(NETLIST)], [file tail $::env(SDF)], [file tail $::env(SDC)]"
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL check_sdf: $failure"
  }
  fail "[llength $failures] problems with [file tail $::env(SDF)]"
}
puts "PASS check_sdf"
