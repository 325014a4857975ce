# ======================================================================
# clock_slew_bad.tcl  Register hung on the clock port net
# ======================================================================

set block [ord::get_db_block]

# The tap port sits at the east edge, far from the clk_sol port in the south
foreach inst [$block getInsts] {
  if {[string match {u_tap_port.hold*} [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    set flop $inst
    break
  }
}
set clock_pin [$flop findITerm CLK]
$clock_pin disconnect
$clock_pin connect [[$block findBTerm clk_sol] getNet]
puts "Damaged: [$flop getName]/CLK hung on the clk_sol port net"
