# ======================================================================
# check_supply.tcl  Stops the flow on an unconnected supply
# ======================================================================

set block  [ord::get_db_block]
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  error "check_supply.tcl: [llength $floating] supply pins on no net, first [lrange $floating 0 9]"
}

# Cells are not placed yet, so only the grid and the macros are judged here.
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -floorplanning]} {
    error "check_supply.tcl: $net grid is not connected"
  }
}
