# ======================================================================
# hold_buffers_bad.tcl  Removed and oversized hold buffers
# ======================================================================

set block [ord::get_db_block]
set large [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]

set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    lappend buffers $inst
  }
}

# Every other hold buffer bypassed and removed, the rest oversized
set index 0
foreach inst $buffers {
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[incr index] % 2 == 0 || [llength [$output getBTerms]]} {
    $inst swapMaster $large
    continue
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "Damaged: $index hold buffers, every other one removed, the rest BUFx12f"
