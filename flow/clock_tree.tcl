# ======================================================================
# clock_tree.tcl  Leaf repair, balancing and scheduled clock offsets
# ======================================================================
# Sourced by post_cts.tcl with the built tree, propagated clocks,
# placement parasitics and the slow and fast corners loaded.

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------
set ::clock_domains {clk_sol clk_rx clk_reg}
set ::corners       {slow fast}
set gate_buffer    BUFx4_ASAP7_75t_SL
set balance_buffer BUFx6f_ASAP7_75t_SL
# Launch and offset buffers are LVT, so that the trim on the routed
# block (offset_trim.tcl) can make a branch faster (SLVT) or slower (RVT)
# without a new wire.
set launch_buffer  BUFx8_ASAP7_75t_L
set offset_buffer  BUFx4_ASAP7_75t_L
set group_buffer   BUFx8_ASAP7_75t_SL
set pin_buffer     BUFx6f_ASAP7_75t_SL
set gate_cell      ICGx2_ASAP7_75t_L
set balance_rounds 3
set balance_window 25

# Scheduled offsets against the domain's mean register arrival, in ps
# (offset_plan). Each branch is built so that the mean of its slow and
# fast offsets is the plan, because an offset made of cells shrinks at
# the fast corner.
source $::env(FLOW_SCRIPTS)/offset_plan.tcl

# One buffer of each branch is resized among these to trim it. Mixed
# thresholds give steps of a few ps.
set ::trim_cells {
  BUFx2_ASAP7_75t_SL  BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
  BUFx3_ASAP7_75t_SL  BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R
  BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
}
set ::group_trim_cells {
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L
}

proc branch_trim_cells {branch} {
  if {[dict get $branch id] eq "K5"} {
    return $::group_trim_cells
  }
  return $::trim_cells
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Arrival queries
# ----------------------------------------------------------------------
# Rise arrivals midway between early and late, in ps, as the offset
# report measures them: {clock {corner arrival ...}}.
proc pin_times {pin} {
  set vertex [lindex [$pin vertices] 0]
  set bounds {}
  set clock ""
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name]} {
        continue
      }
      set clock $name
      set time [expr {[$path arrival] * 1e12}]
      if {[dict exists $bounds $corner $side]} {
        set time [tcl::mathfunc::$side $time [dict get $bounds $corner $side]]
      }
      dict set bounds $corner $side $time
    }
    $paths finish
  }
  set times {}
  dict for {corner pair} $bounds {
    if {[dict exists $pair min] && [dict exists $pair max]} {
      dict set times $corner [expr {([dict get $pair min] + [dict get $pair max]) / 2.0}]
    }
  }
  return [list $clock $times]
}

proc pin_of {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_product {name} {
  regexp $::product_pattern $name
}

# {clock {pin times ...}} over standard-cell registers
proc register_arrivals {} {
  sta::find_timing
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set name [[[$pin instance] cell] name]
    if {[string match ICG* $name] || [string match fakeregfile* $name]} {
      continue
    }
    lassign [pin_times $pin] clock times
    if {$clock ne "" && [dict size $times] == [llength $::corners]} {
      dict lappend found $clock $pin $times
    }
  }
  return $found
}

# {corner mean ...} over the domain's registers outside K5
proc reference {arrivals clock} {
  set sums {}
  set count 0
  foreach {pin times} [dict get $arrivals $clock] {
    if {[is_product [get_full_name $pin]]} {
      continue
    }
    dict for {corner time} $times {
      if {![dict exists $sums $corner]} {
        dict set sums $corner 0.0
      }
      dict set sums $corner [expr {[dict get $sums $corner] + $time}]
    }
    incr count
  }
  dict for {corner sum} $sums {
    dict set sums $corner [expr {$sum / $count}]
  }
  return $sums
}

proc update_refs {} {
  set arrivals [register_arrivals]
  foreach clock $::clock_domains {
    dict set ::refs $clock [reference $arrivals $clock]
  }
}

# Mean over the corners of the arrival against the reference
proc offset_of {times ref} {
  set sum 0.0
  foreach corner $::corners {
    set sum [expr {$sum + [dict get $times $corner] - [dict get $ref $corner]}]
  }
  return [expr {$sum / [llength $::corners]}]
}

proc group_times {pins} {
  set sums {}
  foreach pin $pins {
    lassign [pin_times $pin] clock times
    dict for {corner time} $times {
      if {![dict exists $sums $corner]} {
        dict set sums $corner 0.0
      }
      dict set sums $corner [expr {[dict get $sums $corner] + $time}]
    }
  }
  dict for {corner sum} $sums {
    dict set sums $corner [expr {$sum / [llength $pins]}]
  }
  return $sums
}

# Edits are made in the database and only the nets they touch are
# estimated again. A full estimate makes the timer redo every delay (40 s
# a time here), and insert_buffer refuses a net edited since the last
# full estimate (EST-0104).
proc refresh_nets {nets} {
  foreach net $nets {
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      est::estimate_parasitic_net [get_nets [$net getName]]
    }
  }
}

proc move_iterm {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  refresh_nets [list $old $net]
}

# A buffer of the given cell between the net of the loads and the loads
set ::clock_buffer_count 0
proc clock_buffer {cell loads prefix place} {
  set block [ord::get_db_block]
  incr ::clock_buffer_count
  set name   ${prefix}_$::clock_buffer_count
  set inst   [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set scale  [$block getDbUnitsPerMicron]
  $inst setLocation [expr {round([lindex $place 0] * $scale)}] [expr {round([lindex $place 1] * $scale)}]
  $inst setPlacementStatus PLACED
  set source [[lindex $loads 0] getNet]
  set net    [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net
  refresh_nets [list $source $net]
  return $inst
}

proc resize {inst cell} {
  $inst swapMaster [[ord::get_db] findMaster $cell]
  refresh_nets [list [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]]
}

proc relocate {inst place} {
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round([lindex $place 0] * $scale)}] [expr {round([lindex $place 1] * $scale)}]
  refresh_nets [list [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]]
}

proc microns {x y} {
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double($x) / $scale}] [expr {double($y) / $scale}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc location {inst} {
  microns {*}[$inst getLocation]
}

# ----------------------------------------------------------------------
# Tree structure
# ----------------------------------------------------------------------
# Every net from the clock ports down, with its driver, the port or gate
# output it hangs from, its buffer loads and its register and gate
# clock pins. Inverters with a floating output are the tree builder's
# dummy loads.
proc tree_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set queue {}
  foreach clock $::clock_domains {
    set net [[$block findBTerm $clock] getNet]
    lappend queue [list $net $clock [$net getName]]
  }
  while {[llength $queue]} {
    lassign [lindex $queue 0] net clock branch
    set queue [lrange $queue 1 end]
    set buffers {}
    set registers {}
    set gates {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      set output "NULL"
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set output [$other getNet]
        }
      }
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        if {$output ne "NULL"} {
          lappend buffers $inst
          lappend queue [list $output $clock $branch]
        }
      } elseif {[string match ICG* [$master getName]]} {
        lappend gates $iterm
        if {$output ne "NULL"} {
          lappend queue [list $output $clock [$output getName]]
        }
      } else {
        lappend registers $iterm
      }
    }
    set driver [$net getFirstOutput]
    set driver [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    lappend nets [dict create net $net clock $clock branch $branch driver $driver \
                    buffers $buffers registers $registers gates $gates]
  }
  return $nets
}

# A leaf is driven by a buffer and feeds registers and gates only.
proc is_leaf {record} {
  set driver [dict get $record driver]
  expr {$driver ne "NULL" && [regexp {^BUF} [[$driver getMaster] getName]]
        && [llength [dict get $record buffers]] == 0}
}

proc off_leaf_pins {} {
  set found {}
  foreach record [tree_nets] {
    if {![is_leaf $record]} {
      lappend found {*}[dict get $record registers] {*}[dict get $record gates]
    }
  }
  return $found
}

# ----------------------------------------------------------------------
# Registers and gates on leaves
# ----------------------------------------------------------------------
# The tree builder can leave a register on an upper net (one sat 70 um
# from its driver with 140 ps of slew) and hangs clock gates on its
# delay chains. A register moves to the nearest leaf of its branch, and
# a gate gets a leaf buffer of its own.
set records [tree_nets]
set leaves {}
foreach record $records {
  if {[is_leaf $record] && [llength [dict get $record registers]]} {
    dict lappend leaves [dict get $record branch] [list [dict get $record net] [location [dict get $record driver]]]
  }
}
set gated 0
foreach record $records {
  if {![is_leaf $record]} {
    foreach iterm [dict get $record gates] {
      clock_buffer $gate_buffer [list $iterm] clock_leaf [location [$iterm getInst]]
      incr gated
    }
  }
}

set moved 0
foreach record $records {
  if {[is_leaf $record]} {
    continue
  }
  foreach iterm [dict get $record registers] {
    set here [location [$iterm getInst]]
    set best ""
    if {[dict exists $leaves [dict get $record branch]]} {
      foreach leaf [dict get $leaves [dict get $record branch]] {
        set gap [distance $here [lindex $leaf 1]]
        if {$best eq "" || $gap < [lindex $best 1]} {
          set best [list [lindex $leaf 0] $gap]
        }
      }
    }
    if {$best eq ""} {
      error "clock_tree: no leaf in the branch of [[$iterm getInst] getName]"
    }
    move_iterm $iterm [lindex $best 0]
    puts [format "clock_tree: %s/%s moved to leaf %s, %.0f um away" [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] [[lindex $best 0] getName] [lindex $best 1]]
    incr moved
  }
}
puts "clock_tree: $moved registers moved to leaves, $gated gates given leaf buffers"

# ----------------------------------------------------------------------
# Long leaves
# ----------------------------------------------------------------------
# The tree builder keeps the few registers of a gated lane's select on
# one leaf even when they lie 89 um apart or far from its driver, and
# their clock pin slew read 83 ps against 60 ps (run 10, tree stage).
# Sinks farther than leaf_reach from their leaf driver are grouped by
# distance, and each group gets a copy of the driver at its centre, on
# the driver's input net, so that every sink keeps the depth of the tree.
set leaf_reach 35.0
set split 0
foreach record [tree_nets] {
  if {![is_leaf $record]} {
    continue
  }
  set driver [dict get $record driver]
  set origin [location $driver]
  set far {}
  foreach iterm [concat [dict get $record registers] [dict get $record gates]] {
    set here [location [$iterm getInst]]
    if {[distance $origin $here] > $leaf_reach} {
      lappend far [list $iterm $here]
    }
  }
  while {[llength $far]} {
    set far   [lsort -real -decreasing -index 1 [lmap item $far {list [lindex $item 0] [distance $origin [lindex $item 1]] [lindex $item 1]}]]
    set seed  [lindex $far 0 2]
    set group {}
    set rest  {}
    foreach item $far {
      if {[distance $seed [lindex $item 2]] <= $leaf_reach} {
        lappend group $item
      } else {
        lappend rest [list [lindex $item 0] [lindex $item 2]]
      }
    }
    set far $rest
    set cx [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2 0}]] / [llength $group]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2 1}]] / [llength $group]}]
    incr ::clock_buffer_count
    set name  clock_split_$::clock_buffer_count
    set copy  [odb::dbInst_create $block [$driver getMaster] $name]
    set scale [$block getDbUnitsPerMicron]
    $copy setLocation [expr {round($cx * $scale)}] [expr {round($cy * $scale)}]
    $copy setPlacementStatus PLACED
    set net   [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set input [[$driver findITerm A] getNet]
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $net
    foreach item $group {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $net
    }
    refresh_nets [list $input $net [dict get $record net]]
    puts [format "clock_tree: %d sinks of leaf %s moved to %s, up to %.0f um from its driver" \
            [llength $group] [[dict get $record net] getName] $name [lindex $group 0 1]]
    incr split
  }
}
puts "clock_tree: $split leaf driver copies for sinks beyond $leaf_reach um"

# ----------------------------------------------------------------------
# Balance gated and free branches
# ----------------------------------------------------------------------
# The tree builder balances each gate's subtree apart from the free
# branches. Leaf nets whose registers arrive well before the domain's
# median leaf at the slow corner get a buffer at their driver. The
# target is kept from the first round, so that the mean does not creep.
set targets {}
for {set round 0} {$round < $balance_rounds} {incr round} {
  set arrivals [register_arrivals]
  set inserted 0
  foreach clock $::clock_domains {
    set leaf_pins {}
    foreach {pin times} [dict get $arrivals $clock] {
      if {[is_product [get_full_name $pin]]} {
        continue
      }
      dict lappend leaf_pins [get_full_name [$pin net]] $pin [dict get $times slow]
    }
    set means {}
    dict for {net pins} $leaf_pins {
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
      foreach {pin arrival} [dict get $leaf_pins $net] {
        lappend loads [sta::sta_to_db_pin $pin]
      }
      set driver [[[lindex $loads 0] getNet] getFirstOutput]
      clock_buffer $balance_buffer $loads clock_balance [location [$driver getInst]]
      incr inserted
    }
  }
  puts "clock_tree: round $round inserted $inserted balance buffers"
  if {$inserted == 0} {
    break
  }
}

# ----------------------------------------------------------------------
# Offset branches (K1 to K5)
# ----------------------------------------------------------------------
# Each macro clock pin gets a branch of its own: a launch buffer on an
# upper tree net or the port net, placed at that net's driver, then an
# offset buffer, the pin's clock gate and a pin buffer at the pin. The
# gate never drives the 25 fF pin, whose slew and corner spread would
# break the limits, and never takes the launch buffer's long wire, whose
# slew read 93 ps at its clock pin (run 10, tree stage). The product registers of each leaf get a launch
# buffer on an upper net of their gated branch and a group buffer at the
# registers. The trimmed buffer (the offset buffer, or a group's launch
# buffer) never drives a clock pin, so its size leaves the pin slew
# alone. A group's launch buffer is trimmed among LVT sizes only, so that
# the trim on the routed block can still move the group both ways.
set branches {}
foreach {id master pin_name clock plan} $offset_plan {
  if {$master eq "product"} {
    set product_plan $plan
    continue
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    set place [microns $x $y]
    set gate ""
    set driver [expr {[$iterm getNet] eq "NULL" ? "NULL" : [[$iterm getNet] getFirstOutput]}]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
      $gate swapMaster [[ord::get_db] findMaster $gate_cell]
      set scale [$block getDbUnitsPerMicron]
      $gate setLocation [expr {round([lindex $place 0] * $scale)}] [expr {round([lindex $place 1] * $scale)}]
      $gate setPlacementStatus PLACED
      refresh_nets [list [[$gate findITerm ENA] getNet] [[$gate findITerm GCLK] getNet]]
      set entries [list [$gate findITerm CLK]]
    } else {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      set entries [list $iterm]
    }
    lappend branches [dict create id $id clock $clock plan $plan sinks [list $iterm] entries $entries gate $gate \
                        place $place root [[[$block findBTerm $clock] getNet] getName]]
  }
}

set product_count 0
set records [tree_nets]
foreach record $records {
  set pins {}
  foreach iterm [dict get $record registers] {
    if {[is_product [[$iterm getInst] getName]]} {
      lappend pins $iterm
    }
  }
  if {![llength $pins]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    lassign [location [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set place [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
  lappend branches [dict create id K5 clock [dict get $record clock] plan $product_plan \
                      sinks $pins entries $pins gate "" place $place root [dict get $record branch] leaf [dict get $record net]]
  incr product_count [llength $pins]
}
puts "clock_tree: $product_count product registers in K5, [llength $branches] branches"
if {$product_count != 184} {
  error "clock_tree: expected 184 product registers, found $product_count"
}

# Upper nets of each branch root, with the pin and place of their driver
set ::upper {}
foreach record $records {
  set net [dict get $record net]
  if {[llength [dict get $record buffers]] == 0} {
    continue
  }
  if {[llength [dict get $record registers]] || [llength [dict get $record gates]]} {
    continue
  }
  # A clock gate drives its whole gated tree, and launch buffers on its
  # output slowed every register behind it by 10 ps.
  if {[dict get $record driver] ne "NULL" && [string match ICG* [[[dict get $record driver] getMaster] getName]]} {
    continue
  }
  if {[dict get $record driver] eq "NULL"} {
    set port [lindex [$net getBTerms] 0]
    lassign [lrange [$port getFirstPinLocation] end-1 end] x y
    set output [sta::find_pin [$port getName]]
    set place [microns $x $y]
  } else {
    set output [pin_of [$net getFirstOutput]]
    set place [location [dict get $record driver]]
  }
  dict lappend ::upper [dict get $record branch] [list $net [dict get $record driver] $output $place]
}

set ::refs {}
update_refs

# Initial choice: the latest upper net whose arrival, plus an estimate of
# the branch delay for its distance, stays at or before the plan.
set base_delay  {macro 60 gate 85 group 45}
set ::wire_delay 0.25

# Offsets of the upper nets, kept for one pass of choices
proc measure_upper {} {
  sta::find_timing
  set ::upper_offset {}
  dict for {root candidates} $::upper {
    foreach candidate $candidates {
      lassign [pin_times [lindex $candidate 2]] clock times
      dict set ::upper_offset [[lindex $candidate 0] getName] [offset_of $times [dict get $::refs $clock]]
    }
  }
}

proc predicted {branch candidate base} {
  set arrival [dict get $::upper_offset [[lindex $candidate 0] getName]]
  expr {$arrival + $base + $::wire_delay * [distance [dict get $branch place] [lindex $candidate 3]]}
}

proc choose_source {branch base} {
  set best ""
  foreach candidate [dict get $::upper [dict get $branch root]] {
    set guess [predicted $branch $candidate $base]
    if {$guess <= [dict get $branch plan] + 2 && ($best eq "" || $guess > [lindex $best 1])} {
      set best [list $candidate $guess]
    }
  }
  return $best
}

measure_upper
set index 0
foreach branch $branches {
  set kind [expr {[dict get $branch id] eq "K5" ? "group" : "macro"}]
  if {[dict get $branch gate] ne ""} {
    set kind gate
  }
  set best [choose_source $branch [dict get $base_delay $kind]]
  if {$best eq ""} {
    set earliest ""
    foreach candidate [dict get $::upper [dict get $branch root]] {
      set guess [predicted $branch $candidate [dict get $base_delay $kind]]
      if {$earliest eq "" || $guess < $earliest} {
        set earliest $guess
      }
    }
    error [format "clock_tree: no upper net of %s is early enough for a %s branch (earliest %.1f ps of %d)" \
             [dict get $branch root] [dict get $branch id] $earliest [llength [dict get $::upper [dict get $branch root]]]]
  }
  set candidate [lindex $best 0]
  set net [lindex $candidate 0]
  foreach iterm [dict get $branch entries] {
    move_iterm $iterm $net
  }
  lset branches $index [dict set branch source $candidate]
  incr index
}

# A leaf that held only product registers is left without loads.
foreach branch $branches {
  if {![dict exists $branch leaf]} {
    continue
  }
  set net [dict get $branch leaf]
  if {[llength [$net getITerms]] == 1 && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    puts "clock_tree: [$driver getName] removed with its empty leaf"
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    refresh_nets [list $input]
  }
}

set index 0
foreach branch $branches {
  set sinks [dict get $branch sinks]
  set place [dict get $branch place]
  set launch_place [lindex [dict get $branch source] 3]
  if {[dict get $branch id] eq "K5"} {
    set last   [clock_buffer $group_buffer $sinks clock_group $place]
    set launch [clock_buffer $launch_buffer [list [$last findITerm A]] clock_launch $launch_place]
    set trim   $launch
  } else {
    set last   [clock_buffer $pin_buffer $sinks clock_pin $place]
    if {[dict get $branch gate] ne ""} {
      set trim [clock_buffer $offset_buffer [list [[dict get $branch gate] findITerm CLK]] clock_offset $place]
    } else {
      set trim [clock_buffer $offset_buffer [list [$last findITerm A]] clock_offset $place]
    }
    set launch [clock_buffer $launch_buffer [list [$trim findITerm A]] clock_launch $launch_place]
  }
  dict set branch last $last
  dict set branch launch $launch
  dict set branch trim $trim
  lset branches $index $branch
  incr index
}

proc branch_offset {branch} {
  set pins {}
  foreach iterm [dict get $branch sinks] {
    lappend pins [pin_of $iterm]
  }
  offset_of [group_times $pins] [dict get $::refs [dict get $branch clock]]
}

proc report_branches {branches label} {
  sta::find_timing
  set worst 0.0
  foreach branch $branches {
    set error [expr {[branch_offset $branch] - [dict get $branch plan]}]
    set worst [expr {max($worst, abs($error))}]
    if {abs($error) > 8} {
      set sink [lindex [dict get $branch sinks] 0]
      puts [format "clock_tree:   %s %s/%s off by %+.1f ps from %s" [dict get $branch id] [[$sink getInst] getName] \
              [[$sink getMTerm] getName] $error [[lindex [dict get $branch source] 0] getName]]
    }
  }
  puts [format "clock_tree: %s, worst offset error %.1f ps" $label $worst]
}
report_branches $branches "branches hung"

# A branch moves its launch buffer to the upper net that puts it just
# before the plan, using its own measured delay for the new distance.
for {set pass 0} {$pass < 3} {incr pass} {
  update_refs
  measure_upper
  set moved 0
  set index 0
  foreach branch $branches {
    set source [dict get $branch source]
    set own [expr {[branch_offset $branch] - [dict get $::upper_offset [[lindex $source 0] getName]]
                   - $::wire_delay * [distance [dict get $branch place] [lindex $source 3]]}]
    set best [choose_source $branch $own]
    if {$best ne "" && [lindex $best 0 0] ne [lindex $source 0]} {
      set candidate [lindex $best 0]
      set launch [dict get $branch launch]
      move_iterm [$launch findITerm A] [lindex $candidate 0]
      relocate $launch [lindex $candidate 3]
      lset branches $index [dict set branch source $candidate]
      incr moved
    }
    incr index
  }
  puts "clock_tree: pass $pass moved $moved launch buffers"
  if {$moved == 0} {
    break
  }
}
report_branches $branches "launches placed"

# Offset buffers are added ahead of the sinks while a branch is short by
# more than half a buffer, then one buffer of each branch is resized to
# the size that puts it closest to the plan. Every size is tried on all
# branches at once. A branch still short by more than half a buffer
# after the trim gets one more and the trim is repeated.
for {set round 0} {$round < 2} {incr round} {
  set added 0
  for {set step 0} {$step < 6} {incr step} {
    update_refs
    set short 0
    foreach branch $branches {
      if {[branch_offset $branch] >= [dict get $branch plan] - 8} {
        continue
      }
      clock_buffer $offset_buffer [list [[dict get $branch last] findITerm A]] clock_offset [dict get $branch place]
      incr short
      incr added
    }
    if {$short == 0} {
      break
    }
  }

  if {$round > 0 && $added == 0} {
    break
  }
  set errors {}
  foreach cell [lsort -unique [concat $::trim_cells $::group_trim_cells]] {
    foreach branch $branches {
      if {$cell in [branch_trim_cells $branch]} {
        resize [dict get $branch trim] $cell
      }
    }
    sta::find_timing
    foreach branch $branches {
      if {$cell in [branch_trim_cells $branch]} {
        dict lappend errors [dict get $branch trim] $cell [expr {[branch_offset $branch] - [dict get $branch plan]}]
      }
    }
  }
  foreach branch $branches {
    set best ""
    foreach {cell error} [dict get $errors [dict get $branch trim]] {
      if {$best eq "" || abs($error) < abs([lindex $best 1])} {
        set best [list $cell $error]
      }
    }
    resize [dict get $branch trim] [lindex $best 0]
  }
  report_branches $branches "trim round $round"
}

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------
update_refs
foreach branch $branches {
  set pins {}
  foreach iterm [dict get $branch sinks] {
    lappend pins [pin_of $iterm]
  }
  set times [group_times $pins]
  set ref [dict get $::refs [dict get $branch clock]]
  set sink [lindex [dict get $branch sinks] 0]
  set name "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
  if {[llength [dict get $branch sinks]] > 1} {
    set name "[llength [dict get $branch sinks]] product registers from $name"
  }
  puts [format "clock_tree: %s %s plan %+d slow %+.1f fast %+.1f trim %s" [dict get $branch id] $name \
          [dict get $branch plan] [expr {[dict get $times slow] - [dict get $ref slow]}] \
          [expr {[dict get $times fast] - [dict get $ref fast]}] \
          [[[dict get $branch trim] getMaster] getName]]
}

set stray [off_leaf_pins]
if {[llength $stray]} {
  set first [lindex $stray 0]
  error "clock_tree: [llength $stray] register or gate clock pins off the leaves (first [[$first getInst] getName])"
}
puts "clock_tree: every register and gate clock pin hangs on a leaf"
