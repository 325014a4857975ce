# ======================================================================
# check_floorplan.tcl  Placed database against floorplan and scan targets
# ======================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_SCRIPTS)/regions.tcl
read_db $::env(CHECK_DB)
read_sdc $::env(FLOW_SDC)

# A damaged copy for the test of this check
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}

set block  [ord::get_db_block]
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set core   [$block getCoreArea]
set die    [$block getDieArea]
set failed 0

proc verdict {pass category message} {
  if {$pass} {
    puts "PASS $category: $message"
  } else {
    puts "FAIL $category: $message"
    incr ::failed
  }
}

# ----------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------
verdict [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] settings "signal routing up to $::env(MAX_ROUTING_LAYER)"

set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        verdict 0 settings "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------
# Cells, taps and macros over the core, as the specification counts it
set target    53.0
set tolerance  4.0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
}
set core_area   [expr {([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin])}]
set utilization [expr {100.0 * $used / $core_area}]
verdict [expr {abs($utilization - $target) <= $tolerance}] utilization \
  [format "%.1f%% of a %.1f x %.1f um core, target %.0f%% within %.0f points" $utilization \
    [expr {([$core xMax] - [$core xMin]) / $micron}] [expr {([$core yMax] - [$core yMin]) / $micron}] $target $tolerance]

# ----------------------------------------------------------------------
# Macros, regions and pin sides
# ----------------------------------------------------------------------
# Each macro stays in its region with its pins toward its logic.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name   [$inst getName]
  set box    [$inst getBBox]
  set master [[$inst getMaster] getName]
  regexp {(\d+)\D*$} $name -> index
  set index  [scan $index %d]
  if {$master eq "fakeregfile_128x64"} {
    set region history
    set facing east
  } elseif {$index % 2 == 0} {
    set region banks_west
    set facing east
  } else {
    set region banks_east
    set facing west
  }

  lassign [region_box $region] x0 y0 x1 y1
  set inside [expr {[$box xMin] >= round($x0 * $micron) && [$box xMax] <= round($x1 * $micron) &&
                    [$box yMin] >= round($y0 * $micron) && [$box yMax] <= round($y1 * $micron)}]
  verdict $inside macros "$name inside $region"

  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    lappend pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  }
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  set mean   [expr {[tcl::mathop::+ {*}$pin_x] / double([llength $pin_x])}]
  set seen   [expr {$mean > $center ? "east" : "west"}]
  verdict [expr {$seen eq $facing}] macros "orientation of $name is [$inst getOrient], pins face $seen, want $facing"
}
verdict [expr {[llength $macros] == 10}] macros "[llength $macros] macros, want 10"

# ----------------------------------------------------------------------
# Halos and channels
# ----------------------------------------------------------------------
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $micron)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $micron)}]

proc overlaps {a_x0 a_y0 a_x1 a_y1 b} {
  expr {$a_x0 < [$b xMax] && [$b xMin] < $a_x1 && $a_y0 < [$b yMax] && [$b yMin] < $a_y1}
}

foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo_x}]
  set y0 [expr {[$box yMin] - $halo_y}]
  set x1 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMax] + $halo_y}]
  set intruders 0
  foreach row [$block getRows] {
    if {[overlaps $x0 $y0 $x1 $y1 [$row getBBox]]} {
      incr intruders
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    if {[overlaps $x0 $y0 $x1 $y1 [$inst getBBox]]} {
      incr intruders
    }
  }
  verdict [expr {$intruders == 0}] halos "[$macro getName] keeps its halo clear ($intruders rows or cells inside)"
}

# Every channel between two stacked macros of a column is under a soft blockage.
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
foreach region {history banks_west banks_east} {
  set stack {}
  foreach macro $macros {
    lassign [region_box $region] x0 y0 x1 y1
    set box [$macro getBBox]
    if {[$box xMin] >= round($x0 * $micron) && [$box xMax] <= round($x1 * $micron)} {
      lappend stack [list [$box yMin] $macro]
    }
  }
  set stack [lsort -integer -index 0 $stack]
  for {set i 1} {$i < [llength $stack]} {incr i} {
    set below [[lindex $stack [expr {$i - 1}] 1] getBBox]
    set above [[lindex $stack $i 1] getBBox]
    set covered 0
    foreach box $soft {
      if {[$box xMin] <= [$below xMin] && [$box xMax] >= [$below xMax] &&
          [$box yMin] <= [$below yMax] && [$box yMax] >= [$above yMin]} {
        set covered 1
      }
    }
    verdict $covered channels "$region channel above [[lindex $stack [expr {$i - 1}] 1] getName] under a soft blockage"
  }
}

# ----------------------------------------------------------------------
# Pins by edge and bit order
# ----------------------------------------------------------------------
# Groups of each edge in their order from the south (west and east edges)
# or from the west (north and south edges).
set edges {
  west  {rx_data rx_burst clk_rx rst_rx_n}
  east  {eq_data tap_coef tap_strobe}
  north {reg_req reg_wr reg_addr reg_wdata reg_ack reg_rdata clk_reg rst_reg_n}
  south {clk_sol rst_sol_n scan_en test_mode scan_in scan_out}
}

set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box  [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } else {
    set edge south
  }
  regexp {^([^\[]+)(\[(\d+)\])?$} $name -> group - bit
  dict set pins $name [list $edge $group [expr {$bit eq "" ? 0 : $bit}] $x $y]
}

set misplaced 0
dict for {edge groups} $edges {
  set sequence {}
  dict for {name pin} $pins {
    lassign $pin seen group bit x y
    set rank [lsearch -exact $groups $group]
    if {$rank < 0} continue
    if {$seen ne $edge} {
      verdict 0 pins "$name is on the $seen edge, want $edge"
      incr misplaced
    }
    lappend sequence [list $rank $bit [expr {$edge in {west east} ? $y : $x}] $group]
  }
  set sequence [lsort -integer -index 0 [lsort -integer -index 1 $sequence]]
  set ordered 1
  for {set i 1} {$i < [llength $sequence]} {incr i} {
    if {[lindex $sequence $i 2] <= [lindex $sequence [expr {$i - 1}] 2]} {
      verdict 0 pins "bit order of [lindex $sequence $i 3] breaks on the $edge edge at bit [lindex $sequence $i 1]"
      set ordered 0
    }
  }
  if {$ordered} {
    verdict 1 pins "$edge edge in order: $groups"
  }
}
foreach name [dict keys $pins] {
  set group [lindex [dict get $pins $name] 1]
  if {![string match "* $group *" " [join [dict values $edges]] "]} {
    verdict 0 pins "$name belongs to no edge"
    incr misplaced
  }
}
verdict [expr {$misplaced == 0}] pins "every port on its edge"

# The sample bus runs straight across the block.
set skewed 0
dict for {name pin} $pins {
  if {[lindex $pin 1] ne "rx_data"} continue
  set partner "eq_data\[[lindex $pin 2]\]"
  if {[lindex [dict get $pins $partner] 4] != [lindex $pin 4]} {
    incr skewed
  }
}
verdict [expr {$skewed == 0}] pins "rx_data and eq_data bits at equal heights ($skewed apart)"

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------
# A chain is traced from scan_in[k] through SI and QN, past repair buffers
# and inverters, to scan_out[k].
set domain_of [dict create]
foreach {clock chains} $::env(SCAN_CHAINS) {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict set domain_of [[sta::sta_to_db_inst $cell] getName] $clock
  }
}

proc next_link {net port} {
  set found {}
  set nets [list $net]
  set visited {}
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        lappend found port
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDFH} $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

set on_chain  [dict create]
set chain     0
set stitched  1
foreach {clock chains} $::env(SCAN_CHAINS) {
  for {set count 0} {$count < $chains} {incr count} {
    set port  "scan_out\[$chain\]"
    set net   [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set foreign 0
    set ended 0
    while {$flops <= 100000} {
      set links [next_link $net $port]
      if {$links eq "port"} {
        set ended 1
        break
      }
      if {[llength $links] != 1} {
        break
      }
      set inst [lindex $links 0]
      if {[dict exists $on_chain [$inst getName]]} break
      dict set on_chain [$inst getName] $chain
      if {![dict exists $domain_of [$inst getName]] || [dict get $domain_of [$inst getName]] ne $clock} {
        incr foreign
      }
      incr flops
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} break
    }
    if {!$ended} {
      set stitched 0
    }
    verdict [expr {$ended && $flops > 0 && $flops < $::env(SCAN_CHAIN_MAX) && $foreign == 0}] chains \
      "chain $chain on $clock: $flops flip-flops, [expr {$ended ? "reaches $port" : "broken"}], $foreign of other clocks"
    incr chain
  }
}

set scan_flops 0
set missing    0
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  incr scan_flops
  if {![dict exists $on_chain [$inst getName]]} {
    incr missing
  }
}
verdict [expr {$stitched && $missing == 0}] chains "$scan_flops scan flip-flops, $missing on no chain"

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
if {$failed} {
  error "check_floorplan.tcl: $failed failures"
}
puts "check_floorplan.tcl: floorplan and scan targets met"
