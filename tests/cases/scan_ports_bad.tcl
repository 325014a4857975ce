# ======================================================================
# scan_ports_bad.tcl  Scan ports stripped of their buffers
# ======================================================================

set block [ord::get_db_block]

# Buffer of scan_in[0] removed, its loads moved to the port's net
set net    [[$block findBTerm {scan_in[0]}] getNet]
set buffer [[lindex [$net getITerms] 0] getInst]
set inner  [[$buffer findITerm Y] getNet]
foreach iterm [$inner getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $net
  }
}
odb::dbInst_destroy $buffer
odb::dbNet_destroy $inner

# scan_out[1] moved onto the net ahead of its buffer, with the chain's logic
set port   [$block findBTerm {scan_out[1]}]
set buffer [[lindex [[$port getNet] getITerms] 0] getInst]
$port connect [[$buffer findITerm A] getNet]
puts "Damaged: scan_in\[0\] unbuffered, scan_out\[1\] on the net ahead of [$buffer getName]"
