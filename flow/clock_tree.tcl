# ======================================================================
# clock_tree.tcl  Tree balancing and scheduled offsets after CTS
# ======================================================================
# Sourced by post_cts.tcl with the built tree, propagated clocks and
# placement parasitics loaded. Arrivals are the late rise latencies at
# the slow corner.

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------
set clock_domains    {clk_sol clk_rx clk_reg}
set balance_buffer   BUFx6f_ASAP7_75t_SL
set offset_buffer    BUFx4_ASAP7_75t_SL
set launch_buffer    BUFx8_ASAP7_75t_SL
set branch_delay     70
set balance_rounds   3
set balance_window   25
set offset_window    6

# Scheduled offsets against the domain's mean register arrival, in ps
set macro_offsets {
  fakeregfile_128x64 wclk clk_rx  -40 K1
  fakeregfile_128x64 rclk clk_sol -100 K2
  fakeregfile_32x46  rclk clk_sol -100 K3
  fakeregfile_32x46  wclk clk_sol -40 K4
}
set product_pattern  {^u_solver\.g_lane\\?\[\d+\\?\]\.u_mac\.product\\?\[}
set product_offset   30

# ----------------------------------------------------------------------
# Arrival queries
# ----------------------------------------------------------------------
proc pin_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set clock ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock} [$path tag] -> name]} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    if {$latest eq "" || $time > $latest} {
      set latest $time
      set clock $name
    }
  }
  $paths finish
  return [list $clock $latest]
}

# {clock {pin arrival ...}} over standard-cell registers; clock gates
# and macros are not sinks of the balanced tree.
proc register_arrivals {} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell [[$pin instance] cell]
    set name [$cell name]
    if {[string match ICG* $name] || [string match fakeregfile* $name]} {
      continue
    }
    lassign [pin_arrival $pin] clock time
    if {$clock ne ""} {
      dict lappend found $clock $pin $time
    }
  }
  return $found
}

proc mean_arrival {arrivals clock {skip {}}} {
  set sum 0.0
  set count 0
  foreach {pin time} [dict get $arrivals $clock] {
    if {[dict exists $skip [get_full_name $pin]]} {
      continue
    }
    set sum [expr {$sum + $time}]
    incr count
  }
  return [expr {$sum / $count}]
}

# insert_buffer crashes while making a name of its own, so every buffer
# is named here.
set ::clock_buffer_count 0
proc clock_buffer {cell pins prefix args} {
  incr ::clock_buffer_count
  set name ${prefix}_$::clock_buffer_count
  insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name -net_name ${name}_net {*}$args
  # The tool may add a suffix, so the buffer is found as the new driver.
  set load [lindex $pins 0]
  set net [[ord::get_db_block] findNet [get_full_name [$load net]]]
  return [[[$net getFirstOutput] getInst] getName]
}

proc refresh_parasitics {} {
  estimate_parasitics -placement
}

# Product registers of the solver MACs (K5)
set product_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if {[regexp $product_pattern [get_full_name $pin]]} {
    dict set product_pins [get_full_name $pin] 1
  }
}
puts "clock_tree: [dict size $product_pins] product registers in K5"
if {[dict size $product_pins] != 184} {
  error "clock_tree: expected 184 product registers, found [dict size $product_pins]"
}

# ----------------------------------------------------------------------
# Balance gated and free branches
# ----------------------------------------------------------------------
# The tree builder balances each gate's subtree apart from the free
# branches. Leaf nets whose registers arrive well before the domain's
# median leaf get a buffer at their driver. The target is kept from the
# first round, so that the mean does not creep.
set targets {}
for {set round 0} {$round < $balance_rounds} {incr round} {
  set arrivals [register_arrivals]
  set inserted 0
  foreach clock $clock_domains {
    set leaves {}
    foreach {pin time} [dict get $arrivals $clock] {
      if {[dict exists $product_pins [get_full_name $pin]]} {
        continue
      }
      dict lappend leaves [get_full_name [$pin net]] $pin $time
    }
    set means {}
    dict for {net pins} $leaves {
      set sum 0.0
      foreach {pin time} $pins {
        set sum [expr {$sum + $time}]
      }
      lappend means [list $net [expr {$sum / ([llength $pins] / 2)}]]
    }
    set sorted [lsort -real -index 1 $means]
    if {![dict exists $targets $clock]} {
      dict set targets $clock [lindex $sorted [expr {[llength $sorted] / 2}] 1]
    }
    set target [dict get $targets $clock]
    puts [format "clock_tree: round %d %s leaves %d earliest %.1f target %.1f latest %.1f" \
            $round $clock [llength $sorted] [lindex $sorted 0 1] $target [lindex $sorted end 1]]
    foreach leaf $sorted {
      lassign $leaf net time
      if {$time >= $target - $balance_window} {
        break
      }
      set loads {}
      foreach {pin arrival} [dict get $leaves $net] {
        lappend loads [get_full_name $pin]
      }
      clock_buffer $balance_buffer [get_pins $loads] clock_balance
      incr inserted
    }
  }
  puts "clock_tree: round $round inserted $inserted balance buffers"
  if {$inserted == 0} {
    break
  }
  refresh_parasitics
}

# ----------------------------------------------------------------------
# Macro clock pins at their offsets (K1 to K4)
# ----------------------------------------------------------------------
# Each pin gets a branch of its own from the free tree net that arrives
# closest before its target less one branch delay. A launch buffer at
# that net's driver keeps the long branch off the registers' leaves, and
# buffers at the pin then add delay up to the target.
set arrivals [register_arrivals]
set block [ord::get_db_block]

proc tree_nets {clock} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    lassign [pin_arrival [get_pins "[$inst getName]/Y"]] name time
    if {$name ne $clock} {
      continue
    }
    # Gated branches are left out: walk up to the port or to a gate.
    set driver $inst
    set free 0
    for {set depth 0} {$depth < 20} {incr depth} {
      set source [[[$driver findITerm A] getNet] getFirstOutput]
      if {$source eq "NULL"} {
        set free 1
        break
      }
      set driver [$source getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
    }
    if {$free} {
      lassign [$inst getLocation] x y
      lappend nets [list [[[$inst findITerm Y] getNet] getName] $time [$inst getName] $x $y]
    }
  }
  return $nets
}

proc microns {x y} {
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

foreach clock $clock_domains {
  set candidates($clock) [tree_nets $clock]
  puts "clock_tree: $clock has [llength $candidates($clock)] free tree nets"
}

set branches {}
set launches {}
foreach {master pin_name clock offset id} $macro_offsets {
  set target [expr {[mean_arrival $arrivals $clock $product_pins] + $offset}]
  foreach item $::macro_clock_pins {
    lassign $item inst_name mterm net_name
    set inst [$block findInst $inst_name]
    if {[[$inst getMaster] getName] ne $master || $mterm ne $pin_name} {
      continue
    }
    set best ""
    foreach candidate $candidates($clock) {
      set time [lindex $candidate 1]
      if {$time <= $target - $branch_delay && ($best eq "" || $time > [lindex $best 1])} {
        set best $candidate
      }
    }
    if {$best eq ""} {
      error "clock_tree: no tree net of $clock arrives before [expr {$target - $branch_delay}] ps for $inst_name/$mterm"
    }
    lassign $best source time driver x y
    connect_pin [get_nets $source] [get_pins "$inst_name/$mterm"]
    lassign [[$inst findITerm $mterm] getAvgXY] found pin_x pin_y
    lappend branches [list $id $inst_name $mterm $target [microns $pin_x $pin_y] $driver [microns $x $y]]
  }
}

# Buffers go in only once the new connections have parasitics, because
# insert_buffer on a net that was edited after the estimate stops with
# EST-0104.
refresh_parasitics
foreach branch $branches {
  lassign $branch id inst_name mterm target location driver launch
  set pin [get_pins "$inst_name/$mterm"]
  set launch_name [clock_buffer $launch_buffer $pin clock_launch -location $launch]
  clock_buffer $offset_buffer $pin clock_offset -location $location
  lappend launches $launch_name
}
refresh_parasitics

# A branch that lands late, mostly for its length, moves its launch
# buffer to an earlier tree net by the excess.
for {set pass 0} {$pass < 3} {incr pass} {
  sta::worst_slack_cmd max
  set moved 0
  foreach branch $branches launch_name $launches {
    lassign $branch id inst_name mterm target location driver
    set time [lindex [pin_arrival [get_pins "$inst_name/$mterm"]] 1]
    if {$time <= $target + $offset_window} {
      continue
    }
    set input [get_pins "$launch_name/A"]
    set source_time [lindex [pin_arrival $input] 1]
    set limit [expr {$source_time - ($time - $target)}]
    set clock [lindex [pin_arrival $input] 0]
    set best ""
    foreach candidate $candidates($clock) {
      set candidate_time [lindex $candidate 1]
      if {$candidate_time <= $limit && ($best eq "" || $candidate_time > [lindex $best 1])} {
        set best $candidate
      }
    }
    if {$best eq ""} {
      continue
    }
    disconnect_pin [$input net] $input
    connect_pin [get_nets [lindex $best 0]] $input
    incr moved
  }
  if {$moved == 0} {
    break
  }
  refresh_parasitics
}

# Pin buffers are added while a pin arrives short of its window
for {set step 0} {$step < 8} {incr step} {
  sta::worst_slack_cmd max
  set short 0
  foreach branch $branches {
    lassign $branch id inst_name mterm target location
    set pin [get_pins "$inst_name/$mterm"]
    set time [lindex [pin_arrival $pin] 1]
    if {$time < $target - $offset_window} {
      clock_buffer $offset_buffer $pin clock_offset -location $location
      incr short
    }
  }
  if {$short == 0} {
    break
  }
  refresh_parasitics
}

foreach branch $branches {
  lassign $branch id inst_name mterm target location driver
  set time [lindex [pin_arrival [get_pins "$inst_name/$mterm"]] 1]
  puts [format "clock_tree: %s %s/%s from %s: target %.1f arrival %.1f" $id $inst_name $mterm $driver $target $time]
}

# ----------------------------------------------------------------------
# Product registers late (K5)
# ----------------------------------------------------------------------
# One buffer on each leaf net's product registers; a second layer is
# added while their mean stays short of the plan.
for {set layer 0} {$layer < 3} {incr layer} {
  set arrivals [register_arrivals]
  set mean [mean_arrival $arrivals clk_sol $product_pins]
  set sum 0.0
  set groups {}
  foreach {pin time} [dict get $arrivals clk_sol] {
    if {[dict exists $product_pins [get_full_name $pin]]} {
      set sum [expr {$sum + $time}]
      dict lappend groups [get_full_name [$pin net]] [get_full_name $pin]
    }
  }
  set late [expr {$sum / [dict size $product_pins] - $mean}]
  puts [format "clock_tree: K5 layer %d offset %.1f ps in %d groups" $layer $late [dict size $groups]]
  if {$late >= $product_offset - $offset_window} {
    break
  }
  dict for {net pins} $groups {
    clock_buffer $offset_buffer [get_pins $pins] clock_offset
  }
  refresh_parasitics
}
