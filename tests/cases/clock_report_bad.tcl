# ======================================================================
# clock_report_bad.tcl  Damaged clock tree for its report
# ======================================================================

set block [ord::get_db_block]

# Read clock of history macro 1 cut from the tree
[[$block findInst u_history_ram1.u_macro] findITerm rclk] disconnect

# Eight buffers in front of one pass control flip-flop, which put it past
# the skew limit and, at SS, its arrival past the insertion limit
foreach inst [$block getInsts] {
  if {[string match u_pass_ctrl.* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    set flop $inst
    break
  }
}
set clock_pin [$flop findITerm CLK]
set net       [$clock_pin getNet]
set buffer    [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
lassign [$flop getLocation] x y
$clock_pin disconnect
for {set stage 0} {$stage < 8} {incr stage} {
  set inst [odb::dbInst_create $block $buffer detour_buffer_$stage]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block detour_net_$stage]
  [$inst findITerm Y] connect $net
}
$clock_pin connect $net
puts "Damaged: u_history_ram1.u_macro/rclk unconnected, [$flop getName]/CLK behind eight buffers"
