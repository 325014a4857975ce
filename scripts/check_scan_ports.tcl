# ======================================================================
# check_scan_ports.tcl  Scan ports each behind one buffer
# ======================================================================

read_db $::env(CHECK_DB)

# A damaged copy for the test of this check
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set block  [ord::get_db_block]
set failed 0

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------
# The port's net holds the port and one buffer pin, the input A of a scan
# input's buffer or the output Y of a scan output's buffer.
set chains 0
foreach {clock count} $::env(SCAN_CHAINS) {
  incr chains $count
}

foreach {direction pin} {in A out Y} {
  for {set chain 0} {$chain < $chains} {incr chain} {
    set name  "scan_${direction}\[$chain\]"
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      puts "FAIL scan ports: $name is missing"
      incr failed
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      puts "FAIL scan ports: $name is on no net"
      incr failed
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName]]
    }
    set ports [llength [$net getBTerms]]
    lassign [lindex $pins 0] inst mterm master
    if {$ports == 1 && [llength $pins] == 1 && [regexp {^(BUF|HB)} $master] && $mterm eq $pin} {
      puts "PASS scan ports: $name to $inst/$mterm ($master)"
    } else {
      set listed [lmap entry $pins {join $entry /}]
      puts "FAIL scan ports: $name meets [llength $pins] pins and $ports ports: [join [lrange $listed 0 5] {, }]"
      incr failed
    }
  }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
if {$failed} {
  error "check_scan_ports.tcl: $failed of [expr {2 * $chains}] scan ports not behind exactly one buffer"
}
puts "check_scan_ports.tcl: [expr {2 * $chains}] scan ports each behind exactly one buffer"
