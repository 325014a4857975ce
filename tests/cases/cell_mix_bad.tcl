# ======================================================================
# cell_mix_bad.tcl  Regular-threshold cells swapped to SLVT
# ======================================================================

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regsub {_ASAP7_75t_R$} [[$inst getMaster] getName] _ASAP7_75t_SL name]} {
    set master [[ord::get_db] findMaster $name]
    if {$master ne "NULL"} {
      $inst swapMaster $master
      incr swapped
    }
  }
}
puts "Damaged: $swapped RVT cells swapped to SLVT"
