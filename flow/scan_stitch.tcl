# ======================================================================
# scan_stitch.tcl  Scan chains stitched by placement
# ======================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Scan flip-flops by clock domain
# ----------------------------------------------------------------------
set domain_of [dict create]
foreach {clock chains} $::env(SCAN_CHAINS) {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict set domain_of [[sta::sta_to_db_inst $cell] getName] $clock
  }
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {![dict exists $domain_of $name]} {
    error "scan_stitch.tcl: $name is clocked by none of $::env(SCAN_CHAINS)"
  }
  set box [$inst getBBox]
  dict lappend flops [dict get $domain_of $name] \
    [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A synchronizer's first stage takes its D from a register of another clock.
# It must not end a chain, because a first stage may feed nothing but the
# second stage, and the chain's last QN goes out to a port.
proc first_stage {inst clock domain_of} {
  foreach cell [get_fanin -to [get_pins [$inst getName]/D] -flat -startpoints_only -only_cells] {
    set source [sta::sta_to_db_inst $cell]
    if {$source eq "NULL"} continue
    set source [$source getName]
    if {[dict exists $domain_of $source] && [dict get $domain_of $source] ne $clock} {
      return 1
    }
  }
  return 0
}

# Greedy nearest-neighbour order from the southernmost flip-flop
proc order_chain {members} {
  set members [lsort -integer -index 2 $members]
  set chain   [list [lindex $members 0]]
  set left    [lrange $members 1 end]
  while {[llength $left]} {
    lassign [lindex $chain end] last x y
    set best 0
    set best_distance inf
    set index 0
    foreach member $left {
      set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lappend chain [lindex $left $best]
    set left [lreplace $left $best $best]
  }
  return [lmap member $chain {lindex $member 0}]
}

# Net that a scan input drives, past the buffer that buffer_ports put on it
proc port_net {name} {
  set block [ord::get_db_block]
  set net   [[$block findBTerm $name] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] == 1 && [regexp {^BUF} [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
    set out [[[lindex $sinks 0] getInst] findITerm Y]
    if {[$out getNet] eq "NULL"} {
      $out connect [odb::dbNet_create $block "${name}_buffered"]
    }
    return [$out getNet]
  }
  return $net
}

# Driver of a net, or an empty string
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------
# Each domain is cut into slices of equal count from west to east, one chain
# a slice.
set chain_index 0
set spare_nets  0
set report      {}

foreach {clock chains} $::env(SCAN_CHAINS) {
  set members [lsort -integer -index 1 [dict get $flops $clock]]
  set total   [llength $members]
  for {set slice 0} {$slice < $chains} {incr slice} {
    set first [expr {$slice * $total / $chains}]
    set last  [expr {($slice + 1) * $total / $chains - 1}]
    set chain [order_chain [lrange $members $first $last]]
    if {[llength $chain] >= $::env(SCAN_CHAIN_MAX)} {
      error "scan_stitch.tcl: chain $chain_index on $clock has [llength $chain] flip-flops"
    }

    # Chain end
    for {set tail [expr {[llength $chain] - 1}]} {$tail >= 0} {incr tail -1} {
      if {![first_stage [lindex $chain $tail] $clock $domain_of]} break
    }
    if {$tail < 0} {
      error "scan_stitch.tcl: chain $chain_index holds only synchronizer first stages"
    }
    set chain [concat [lreplace $chain $tail $tail] [list [lindex $chain $tail]]]

    # Scan input and chain
    set source [port_net "scan_in\[$chain_index\]"]
    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $source
      set qn [$inst findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        $qn connect [odb::dbNet_create $block "scan_net_[incr spare_nets]"]
      }
      set source [$qn getNet]
    }

    # Scan output, in place of the tie that the RTL drives it with
    set port    [$block findBTerm "scan_out\[$chain_index\]"]
    set old_net [$port getNet]
    set driver  [net_driver $old_net]
    if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      set buffer_in [[$driver getInst] findITerm A]
      set tie_net   [$buffer_in getNet]
      $buffer_in disconnect
      $buffer_in connect $source
    } else {
      set tie_net $old_net
      $port connect $source
    }
    set tie [net_driver $tie_net]
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0 && $tie ne ""
        && [regexp {^TIE} [[[$tie getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tie_net
    }

    lappend report [format "%2d  %-7s  %3d  %s  %s" $chain_index $clock [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr chain_index
  }
}

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------
# buffer_ports ran before the chains existed and passed over the scan ports,
# whose nets were empty or tied then. Each scan port now gets the cell that
# buffer_ports put on the other inputs, so that no port meets logic directly.

# The stitching changed nets under the placement parasitics, and
# insert_buffer stops on them (EST-0104), so they are estimated again first.
estimate_parasitics -placement

set port_buffer ""
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} continue
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {^input\d+$} [[[lindex $loads 0] getInst] getName]]} {
    set port_buffer [[[[lindex $loads 0] getInst] getMaster] getName]
    break
  }
}
if {$port_buffer eq ""} {
  error "scan_stitch.tcl: no input port carries a buffer from buffer_ports"
}

proc lone_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
    return 0
  }
  regexp {^BUF} [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]]
}

set buffered 0
for {set chain 0} {$chain < $chain_index} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {![lone_buffer $port]} {
    insert_buffer -buffer_cell $port_buffer -net [get_nets [[$port getNet] getName]] \
      -buffer_name scan_in_buffer -net_name scan_in_net
    incr buffered
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  if {![lone_buffer $port]} {
    insert_buffer -buffer_cell $port_buffer -load_pins [get_ports [$port getName]] \
      -buffer_name scan_out_buffer -net_name scan_out_net
    incr buffered
  }
}

puts "scan_stitch.tcl: $buffered scan ports buffered with $port_buffer"

set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $file [join $report \n]
close $file
puts "scan_stitch.tcl: $chain_index chains\n[join $report \n]"
