# ======================================================================
# scan_swap.tcl  Flip-flops swapped for SDFH scan flip-flops
# ======================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------
# Reset synchronizers stay off the chains
# ----------------------------------------------------------------------
# The instance that holds an asynchronously reset flip-flop is a reset
# synchronizer. Every flip-flop in it keeps its plain cell.
set synchronizers {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFASRHQN} [[$inst getMaster] getName]]} {
    lappend synchronizers [string range [$inst getName] 0 [string last . [$inst getName]]]
  }
}
set synchronizers [lsort -unique $synchronizers]
puts "scan_swap.tcl: reset synchronizers $synchronizers"

proc in_synchronizer {name prefixes} {
  foreach prefix $prefixes {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------
# SDFH has only QN, like DFFHQN. SE goes to scan_en, and SI takes the D net
# until the chains are stitched after global placement, so the flip-flop
# works alike in both modes meanwhile.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} continue
  if {[in_synchronizer $name $synchronizers]} continue
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
    error "scan_swap.tcl: $name is a $master, which has no scan twin"
  }

  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  set data  [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set out   [[$inst findITerm QN] getNet]

  set scan [odb::dbInst_create $block $scan_master "${name}_scan"]
  odb::dbInst_destroy $inst
  $scan rename $name

  [$scan findITerm D]   connect $data
  [$scan findITerm SI]  connect $data
  [$scan findITerm SE]  connect $scan_enable
  [$scan findITerm CLK] connect $clock
  if {$out ne "NULL"} {
    [$scan findITerm QN] connect $out
  }
  incr swapped
}
puts "scan_swap.tcl: $swapped flip-flops swapped for SDFH"
