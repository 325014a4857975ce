# ======================================================================
# eco.tcl  Last fixes on the routed database
# ======================================================================
# Reads the routed database with its fill cells, makes the edits below
# with extracted parasitics, routes the block again and writes
# 5_route.odb, from which the final stage starts.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------
# ASAP7 has one set of extraction rules, which serves both corners.
# The extraction is read back from SPEF, so that a swap of threshold
# flavour keeps the parasitics of its nets.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_4_eco.spef
read_spef $::env(OBJECTS_DIR)/5_4_eco.spef
puts [format "eco: worst setup slack %.1f ps, worst hold slack %.1f ps before the edits" \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# repair_timing needs the incremental global router to rate its moves.
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------
# Arrivals for the offsets
# ----------------------------------------------------------------------
# Midpoint of early and late rise arrival at each corner, in ps
proc corner_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
        dict lappend found $corner [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  set result {}
  dict for {corner times} $found {
    dict set result $corner [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
  }
  return $result
}

proc pin_clock {pin} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set clock ""
  while {[$paths has_next]} {
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [[$paths next] tag] -> clock]} {
      break
    }
  }
  $paths finish
  return $clock
}

set corners {slow fast}
set product_pattern {^u_solver\.g_lane\\?\[\d+\\?\]\.u_mac\.product\\?\[}

# Mean register arrival of each domain at each corner, K5 left out
set sums {}
set counts {}
set product_pins {}
foreach pin [sta::all_registers -clock_pins] {
  set master [[[$pin instance] cell] name]
  if {[string match ICG* $master] || [string match fakeregfile* $master]} {
    continue
  }
  if {[regexp $product_pattern [get_full_name $pin]]} {
    lappend product_pins $pin
    continue
  }
  set clock [pin_clock $pin]
  dict incr counts $clock
  dict for {corner time} [corner_arrivals $pin] {
    dict set sums $clock $corner [expr {([dict exists $sums $clock $corner] ? [dict get $sums $clock $corner] : 0.0) + $time}]
  }
}
set means {}
dict for {clock corner_sums} $sums {
  dict for {corner sum} $corner_sums {
    dict set means $clock $corner [expr {$sum / [dict get $counts $clock]}]
  }
}

proc pin_offsets {pin} {
  global means
  set clock [pin_clock $pin]
  set result {}
  dict for {corner time} [corner_arrivals $pin] {
    dict set result $corner [expr {$time - [dict get $means $clock $corner]}]
  }
  return $result
}

# ----------------------------------------------------------------------
# Product registers (K5)
# ----------------------------------------------------------------------
# The fast corner sat at the lower edge of the K5 tolerance. LVT buffers
# on the product leaves add delay at both corners, more at the slow one,
# and share the SLVT footprint, so no wire moves.
set product_sum {}
foreach pin $product_pins {
  dict for {corner offset} [pin_offsets $pin] {
    dict set product_sum $corner [expr {([dict exists $product_sum $corner] ? [dict get $product_sum $corner] : 0.0) + $offset}]
  }
}
set product_fast [expr {[dict get $product_sum fast] / [llength $product_pins]}]
set product_slow [expr {[dict get $product_sum slow] / [llength $product_pins]}]
puts [format "eco: K5 offset slow %.1f fast %.1f" $product_slow $product_fast]
if {$product_fast < 18.0 && $product_slow < 33.0} {
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match clock_offset* [$inst getName]] && [regexp {^(BUF.*_ASAP7_75t_)SL$} $name -> stem]} {
      set loads [[[$inst findITerm Y] getNet] getITerms]
      set first [[lindex $loads 0] getInst]
      if {[regexp $product_pattern [$first getName]]} {
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */${stem}L] 0]
        incr swapped
      }
    }
  }
  puts "eco: $swapped product leaf buffers moved to LVT"
}

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------
# Setup is repaired within each cell's footprint, and hold by the usual
# buffers, both while every net still has its extracted parasitics.
repair_timing -setup -setup_margin 5 -match_cell_footprint -skip_buffering -skip_gate_cloning -verbose
repair_timing -hold -hold_margin 5 -verbose
puts [format "eco: worst setup slack %.1f ps, worst hold slack %.1f ps after the edits" \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# ----------------------------------------------------------------------
# Clock pin slew
# ----------------------------------------------------------------------
# A few registers sit on upper nets of the tree, whose slew is far over
# the clock-pin limit. Each gets a buffer of its own next to it.
set slow_buffers 0
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= 60.0} {
    continue
  }
  set name [get_full_name $pin]
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "NULL"} {
    error "eco: no instance for $name"
  }
  lassign [$inst getLocation] x y
  incr slow_buffers
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name clock_slew_$slow_buffers -net_name clock_slew_${slow_buffers}_net
  puts [format "eco: %s had a clock slew of %.1f ps" $name [get_property $pin slew_max]]
}
puts "eco: $slow_buffers register clock pins buffered for slew"

# ----------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------
# The scan ports are made by the stitching after the flow buffered the
# ports, so each gets its buffer here.
set port_buffers 0
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  if {![string match scan_* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  incr port_buffers
  set name scan_port_$port_buffers
  set inst [odb::dbInst_create $block $buffer_master $name]
  set inner [odb::dbNet_create $block ${name}_net]
  $bterm connect $inner
  if {[$bterm getIoType] eq "INPUT"} {
    [$inst findITerm A] connect $inner
    [$inst findITerm Y] connect $net
  } else {
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  }
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}
puts "eco: $port_buffers scan ports buffered"

# ----------------------------------------------------------------------
# Placement and routing of the changes
# ----------------------------------------------------------------------
detailed_placement
check_placement -verbose

# Incremental detailed routing of the changed nets rerouted the whole
# block with a million markers in its first pass, so the block is routed
# again from the global route, as in the route stage.
global_route -end_incremental

set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: wiring of $rerouted nets removed"

source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
