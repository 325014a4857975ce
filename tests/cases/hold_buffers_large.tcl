# ======================================================================
# hold_buffers_large.tcl  Every hold buffer oversized
# ======================================================================

# Keeps every buffer, so hold stays met, and lifts their share of the
# cell area over 8% on the final database.
set large [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    $inst swapMaster $large
    incr count
  }
}
puts "Damaged: $count hold buffers, every one BUFx12f"
