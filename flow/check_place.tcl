# ======================================================================
# check_place.tcl  Stops the flow on a placed database it must not pass
# ======================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set failures {}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
# The committed SDC is read again, because the flow's own copy drops what
# matched nothing.
with_output_to_variable sdc_log {
  read_sdc $::env(FLOW_SDC)
}
foreach line [split $sdc_log \n] {
  if {[regexp {^\[(WARNING|ERROR) STA-} $line]} {
    lappend failures "constraints: $line"
  }
}

with_output_to_variable setup_log {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
foreach line [split [string trim $setup_log] \n] {
  if {$line ne ""} {
    lappend failures "check_setup: $line"
  }
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set grid   [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macro: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    lappend failures "supply: $net does not reach every instance"
  }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
# At most ten lines of each kind are printed.
set kinds [dict create]
foreach failure $failures {
  dict lappend kinds [lindex [split $failure :] 0] $failure
}
dict for {kind lines} $kinds {
  puts [join [lrange $lines 0 9] \n]
  puts "$kind: [llength $lines] failures"
}
if {[llength $failures]} {
  error "check_place.tcl: [llength $failures] failures"
}
puts "check_place.tcl: constraints, macros and supplies pass"
