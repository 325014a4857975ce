# ======================================================================
# clock_gates_bad.tcl  Macro clock gates miswired, removed and doubled
# ======================================================================

set block [ord::get_db_block]

proc branch_gate {inst_name pin_name} {
  set net [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
  set net [$net getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  error "no clock gate ahead of $inst_name/$pin_name"
}

# Bank 2 read gate enabled by the read enable of bank 5
set gate [branch_gate {g_bank\[2\].u_bank_ram.u_macro} rclk]
[$gate findITerm ENA] disconnect
[$gate findITerm ENA] connect [[[$block findInst {g_bank\[5\].u_bank_ram.u_macro}] findITerm ren_in] getNet]

# History 1 write gate taken out, its loads on the ungated clock
set gate    [branch_gate u_history_ram1.u_macro wclk]
set clock   [[$gate findITerm CLK] getNet]
set gated   [[$gate findITerm GCLK] getNet]
set removed [$gate getName]
foreach iterm [$gated getITerms] {
  if {[$iterm getInst] ne $gate} {
    $iterm disconnect
    $iterm connect $clock
  }
}
odb::dbInst_destroy $gate
odb::dbNet_destroy $gated

# Bank 6 write branch with a second gate ahead of its pin buffer
set gate   [branch_gate {g_bank\[6\].u_bank_ram.u_macro} wclk]
set buffer [[[[[$block findInst {g_bank\[6\].u_bank_ram.u_macro}] findITerm wclk] getNet] getFirstOutput] getInst]
set input  [$buffer findITerm A]
set second [odb::dbInst_create $block [$gate getMaster] extra_gate]
$second setLocation {*}[$buffer getLocation]
$second setPlacementStatus PLACED
set net [odb::dbNet_create $block extra_gate_net]
[$second findITerm CLK] connect [$input getNet]
[$second findITerm ENA] connect [[$gate findITerm ENA] getNet]
[$second findITerm SE] connect [[$gate findITerm SE] getNet]
[$second findITerm GCLK] connect $net
$input disconnect
$input connect $net
# Bank 0 write gate with SE on test_mode
set gate [branch_gate {g_bank\[0\].u_bank_ram.u_macro} wclk]
[$gate findITerm SE] disconnect
[$gate findITerm SE] connect [[$block findBTerm test_mode] getNet]
puts "Damaged: bank 2 rclk gate on the bank 5 read enable, $removed removed, extra_gate ahead of [$buffer getName],\
  SE of [$gate getName] on test_mode"
