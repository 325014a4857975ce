# ======================================================================
# offset_trim.tcl  Scheduled offsets trimmed on the routed block
# ======================================================================
# Sourced by eco.tcl with the routed database, the extracted parasitics
# of both corners and the constraints loaded. The clock tree stage builds
# each offset branch on placement parasitics, and the routing of its
# wires moves the offsets by up to 11 ps against that estimate (run 07),
# which is more than the tolerance leaves once the corner spread is
# taken (specification, "Scheduled Clock Offsets", Corner Spread and
# Trim on the Routed Block).
#
# Here each branch is trimmed on the extracted offsets by the threshold
# flavour (SLVT, LVT, RVT) of its launch buffer, clock gate and offset
# buffers, or of the launch and offset buffers of a product group. The flavours of one ASAP7 buffer
# share outline and pins, so the wiring stays valid and nothing is
# routed again. The buffer that drives the clock pins keeps its cell, so
# the pin slew stays as built. Each branch takes the flavours that put
# the larger of its slow and fast errors against the plan lowest.
#
# Sets ::offset_trim_changed to the number of buffers whose flavour
# changed, and ::offset_trim_worst to the worst error left, in ps.

source $::env(FLOW_SCRIPTS)/offset_plan.tcl

set ::trim_corners      {slow fast}
set ::trim_flavours     {SL L R}
set ::trim_max_combos   81
set ::trim_branch_names {^clock_(pin|offset|launch|group)_\d+$}

# ----------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------
# {corner midpoint} of the rising source edge of a clock at a pin, in
# ps: the mean of the earliest and the latest arrival over both
# transitions, as the project's clock report takes it. With no clock
# given, the first one found is taken. Returns {clock times}. A path tag
# reads "index corner ^min clock ^ (clock prop) ...".
proc trim_add {dictionary key value} {
  if {[dict exists $dictionary {*}$key]} {
    set value [expr {[dict get $dictionary {*}$key] + $value}]
  }
  dict set dictionary {*}$key $value
  return $dictionary
}

proc trim_arrival {pin clock} {
  set bounds {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) [\^v](?:min|max) (\S+) \^ \(clock prop\)} [$path tag] -> corner name]} {
          continue
        }
        if {$clock eq ""} {
          set clock $name
        }
        if {$name ne $clock} {
          continue
        }
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
        if {[dict exists $bounds $corner $side]} {
          set other [dict get $bounds $corner $side]
          set time [expr {$side eq "min" ? min($time, $other) : max($time, $other)}]
        }
        dict set bounds $corner $side $time
      }
      $paths finish
    }
  }
  set times {}
  foreach corner $::trim_corners {
    if {![dict exists $bounds $corner min] || ![dict exists $bounds $corner max]} {
      error "offset_trim: no clock arrival at [get_full_name $pin] at corner $corner"
    }
    dict set times $corner [expr {([dict get $bounds $corner min] + [dict get $bounds $corner max]) / 2.0}]
  }
  return [list $clock $times]
}

# {clock {corner mean}} over the flip-flops of each domain outside K5
proc trim_references {} {
  set sums {}
  set counts {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [regexp $::product_pattern [$inst getName]]} {
      continue
    }
    lassign [trim_arrival $pin ""] clock times
    dict for {corner time} $times {
      set sums [trim_add $sums [list $clock $corner] $time]
    }
    dict incr counts $clock
  }
  set refs {}
  dict for {clock corners} $sums {
    dict for {corner sum} $corners {
      dict set refs $clock $corner [expr {$sum / [dict get $counts $clock]}]
    }
  }
  return $refs
}

# {corner offset} of the mean arrival over a branch's sinks
proc trim_offsets {branch refs} {
  set clock [dict get $branch clock]
  set sums {}
  foreach pin [dict get $branch pins] {
    dict for {corner time} [lindex [trim_arrival $pin $clock] 1] {
      set sums [trim_add $sums [list $corner] $time]
    }
  }
  set offsets {}
  foreach corner $::trim_corners {
    dict set offsets $corner [expr {[dict get $sums $corner] / [llength [dict get $branch pins]]
                                    - [dict get $refs $clock $corner]}]
  }
  return $offsets
}

proc trim_error {branch offsets} {
  set worst 0.0
  foreach corner $::trim_corners {
    set worst [expr {max($worst, abs([dict get $offsets $corner] - [dict get $branch plan]))}]
  }
  return $worst
}

# ----------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------
proc trim_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return "NULL"
  }
  return [[$net getFirstOutput] getInst]
}

# The branch cells from the one that drives the sinks up to the launch,
# through a macro pin's clock gate
proc trim_chain {iterm} {
  set chain {}
  set inst [trim_driver $iterm]
  while {$inst ne "NULL"} {
    if {[regexp $::trim_branch_names [$inst getName]]} {
      lappend chain $inst
      if {[string match clock_launch_* [$inst getName]]} {
        break
      }
      set inst [trim_driver [$inst findITerm A]]
    } elseif {[llength $chain] && [string match ICG* [[$inst getMaster] getName]]} {
      lappend chain $inst
      set inst [trim_driver [$inst findITerm CLK]]
    } else {
      break
    }
  }
  if {![llength $chain] || ![string match clock_launch_* [[lindex $chain end] getName]]} {
    error "offset_trim: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no branch up to a launch buffer"
  }
  return $chain
}

# The flavours of a buffer's cell that share its outline and pins
proc trim_options {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem]} {
    error "offset_trim: [$inst getName] is a $name, which has no threshold flavours"
  }
  set options [list $name]
  foreach flavour $::trim_flavours {
    set other $stem$flavour
    if {$other ne $name && [[ord::get_db] findMaster $other] ne "NULL" && [eco_same_shape $name $other]} {
      lappend options $other
    }
  }
  return $options
}

set block [ord::get_db_block]
set branches {}
foreach {id master pin_name clock plan} $offset_plan {
  if {$master eq "product"} {
    set product_plan $plan
    set product_clock $clock
    continue
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set iterm [$inst findITerm $pin_name]
    set chain [trim_chain $iterm]
    lappend branches [dict create id $id clock $clock plan $plan name "[$inst getName]/$pin_name" \
                        pins [list [get_pins "[$inst getName]/$pin_name"]] buffers [lrange $chain 1 end]]
  }
}

# Product registers, grouped by the group buffer that drives them
set groups {}
foreach inst [$block getInsts] {
  if {![regexp $::product_pattern [$inst getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    continue
  }
  set chain [trim_chain $iterm]
  dict lappend groups [[lindex $chain 0] getName] [list [get_pins "[$inst getName]/CLK"] [lrange $chain 1 end]]
}
set product_count 0
dict for {group members} $groups {
  set pins {}
  foreach member $members {
    lappend pins [lindex $member 0]
  }
  incr product_count [llength $pins]
  lappend branches [dict create id K5 clock $product_clock plan $product_plan \
                      name "[llength $pins] product registers under $group" pins $pins \
                      buffers [lindex $members 0 1]]
}
if {$product_count != 184} {
  error "offset_trim: expected 184 product registers, found $product_count"
}

# ----------------------------------------------------------------------
# Flavour combinations
# ----------------------------------------------------------------------
# The first combination of each branch is its present one. A branch with
# more buffers than the limit allows varies those nearest its launch.
proc trim_combinations {buffers} {
  set combos [list {}]
  foreach inst [lreverse $buffers] {
    set options [trim_options $inst]
    if {[llength $combos] * [llength $options] > $::trim_max_combos} {
      set options [lrange $options 0 0]
    }
    set next {}
    foreach combo $combos {
      foreach option $options {
        lappend next [linsert $combo 0 $option]
      }
    }
    set combos $next
  }
  return $combos
}

proc trim_apply {branch combo} {
  foreach inst [dict get $branch buffers] cell $combo {
    if {[[$inst getMaster] getName] ne $cell} {
      $inst swapMaster [[ord::get_db] findMaster $cell]
    }
  }
}

sta::find_timing -full_update
set refs [trim_references]
set index 0
set longest 0
foreach branch $branches {
  set combos [trim_combinations [dict get $branch buffers]]
  dict set branch combos $combos
  dict set branch before [trim_offsets $branch $refs]
  dict set branch best [list 0 [trim_error $branch [dict get $branch before]] [dict get $branch before]]
  lset branches $index $branch
  set longest [expr {max($longest, [llength $combos])}]
  incr index
}
puts "offset_trim: [llength $branches] branches, up to $longest flavour combinations each"

for {set k 1} {$k < $longest} {incr k} {
  foreach branch $branches {
    set combos [dict get $branch combos]
    if {$k < [llength $combos]} {
      trim_apply $branch [lindex $combos $k]
    }
  }
  sta::find_timing
  set index 0
  foreach branch $branches {
    if {$k < [llength [dict get $branch combos]]} {
      set offsets [trim_offsets $branch $refs]
      set error [trim_error $branch $offsets]
      # A change must gain more than half a picosecond.
      if {$error < [lindex [dict get $branch best] 1] - 0.5} {
        dict set branch best [list $k $error $offsets]
        lset branches $index $branch
      }
    }
    incr index
  }
}

set ::offset_trim_changed 0
foreach branch $branches {
  set combo [lindex [dict get $branch combos] [lindex [dict get $branch best] 0]]
  foreach inst [dict get $branch buffers] cell $combo {
    if {[[$inst getMaster] getName] ne $cell} {
      incr ::offset_trim_changed
    }
  }
  trim_apply $branch $combo
  foreach inst [dict get $branch buffers] cell [lindex [dict get $branch combos] 0] {
    if {$cell ne [[$inst getMaster] getName]} {
      puts "offset_trim: [$inst getName] $cell -> [[$inst getMaster] getName]"
    }
  }
}

# ----------------------------------------------------------------------
# Result, with the references measured again
# ----------------------------------------------------------------------
sta::find_timing -full_update
set refs [trim_references]
set ::offset_trim_worst 0.0
puts [format "offset_trim: %-3s %-58s %5s %15s %15s" id sink plan "slow before/now" "fast before/now"]
foreach branch $branches {
  set now [trim_offsets $branch $refs]
  set before [dict get $branch before]
  set ::offset_trim_worst [expr {max($::offset_trim_worst, [trim_error $branch $now])}]
  puts [format "offset_trim: %-3s %-58s %+5d %+7.1f %+7.1f %+7.1f %+7.1f" [dict get $branch id] [dict get $branch name] \
          [dict get $branch plan] [dict get $before slow] [dict get $now slow] [dict get $before fast] [dict get $now fast]]
}
puts [format "offset_trim: %d buffers changed flavour, worst error %.1f ps against %.0f ps of tolerance" \
        $::offset_trim_changed $::offset_trim_worst $offset_tolerance]

# The branches are timed together, so a choice that moved the references
# could leave the whole set worse than it was. It is then undone.
set worst_before 0.0
foreach branch $branches {
  set worst_before [expr {max($worst_before, [trim_error $branch [dict get $branch before]])}]
}
if {$::offset_trim_worst > $worst_before + 0.5} {
  foreach branch $branches {
    trim_apply $branch [lindex [dict get $branch combos] 0]
  }
  sta::find_timing -full_update
  puts [format "offset_trim: WARNING the trim left %.1f ps against %.1f ps before, every flavour restored" \
          $::offset_trim_worst $worst_before]
  set ::offset_trim_changed 0
  set ::offset_trim_worst $worst_before
}
