# ======================================================================
# clock_report.tcl  Insertion delay, skew and scheduled clock offsets
# ======================================================================

proc fail {reason} {
  puts "FAIL clock_report: $reason"
  exit 1
}

foreach name {DB CORNER MODE OUT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
}
set corner $::env(CORNER)
set mode   $::env(MODE)
set root   [file dirname [file dirname [file normalize [info script]]]]
set sdc    $root/constraints/$mode.sdc
if {$corner ni {slow fast}} {
  fail "CORNER is '$corner', want slow or fast"
}
if {![file readable $sdc]} {
  fail "no constraints for mode '$mode' ($sdc)"
}
if {![file readable $::env(DB)]} {
  fail "cannot read $::env(DB)"
}

# ----------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------
# The platform's slow and fast lists for the L, R and SL threshold tags.
# The regfile macros have only a typical view, used at both corners.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process     [dict get {slow SS fast FF} $corner]
set libraries   {}
foreach tag {L R SL} {
  foreach pattern {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                   SEQ_%sVT_%s_nldm_220123.lib SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
    lappend libraries $library_dir/asap7sc7p5t_[format $pattern $tag $process]
  }
}
lappend libraries $library_dir/fakeregfile_128x64.lib $library_dir/fakeregfile_32x46.lib

# The kit's SIMPLE libraries carry timing groups on output ports.
suppress_message STA 1212
foreach library $libraries {
  if {![file readable $library]} {
    fail "missing library $library"
  }
  if {[catch {read_liberty $library} message]} {
    fail "cannot read $library: $message"
  }
}

# ----------------------------------------------------------------------
# Database, parasitics and constraints
# ----------------------------------------------------------------------
if {[catch {read_db $::env(DB)} message]} {
  fail "cannot read $::env(DB): $message"
}

# A damaged copy for the test of this script
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  if {[catch {source $::env(CASE)} message]} {
    fail "cannot apply $::env(CASE): $message"
  }
}

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file readable $::env(SPEF)]} {
    fail "cannot read $::env(SPEF)"
  }
  if {[catch {read_spef $::env(SPEF)} message]} {
    fail "cannot read $::env(SPEF): $message"
  }

  # A SPEF of another netlist reads without error but annotates little.
  # Only the drivers of unloaded nets are expected to stay bare.
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare]} {
    fail "no annotation report for $::env(SPEF)"
  }
  set nets [llength [[ord::get_db_block] getNets]]
  if {$bare > 0.02 * $nets} {
    fail "$::env(SPEF) leaves $bare drivers of $nets nets unannotated"
  }
  set parasitics "extracted, [file tail $::env(SPEF)]"
} else {
  # The tree is wired on M5 and M6, and the flow sizes it with M5's
  # resistance, so the estimate does the same.
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "ESTIMATED from placement (no SPEF given)"
}

# The flow's relaxed scan controls are not a signed-off mode.
unset -nocomplain ::env(SDC_SCAN_FREE)
set ::clock_tree_built 1
cd $root
if {[catch {read_sdc constraints/$mode.sdc} message]} {
  fail "cannot read constraints/$mode.sdc: $message"
}
set_propagated_clock [all_clocks]

# OpenSTA passes no edge through a clock gate whose SE is held at 1, so
# in shift mode scan_en is left free here. The gates then pass the clock
# through the same cells as in shift, and the tree is measured whole.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  puts "note: scan_en is left free in shift mode, so that the clock gates pass the clock"
}
sta::find_timing -full_update

# ----------------------------------------------------------------------
# Clock arrival at a pin
# ----------------------------------------------------------------------
# Returns {clock {early late}} for every clock whose rising edge reaches
# the pin, in ps from the clock edge at the port. A path tag reads
# "index scene ^min clock ^ (clock prop) ...", and only tags of a rising
# source edge are kept.
proc clock_arrival {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [\^v](min|max) (\S+) \^ \(clock prop\)} [$path tag] -> - clock]} continue
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
        if {![dict exists $found $clock]} {
          dict set found $clock [list $time $time]
        }
        lassign [dict get $found $clock] early late
        if {$side eq "min"} {
          set early [expr {min($early, $time)}]
        } else {
          set late [expr {max($late, $time)}]
        }
        dict set found $clock [list $early $late]
      }
      $paths finish
    }
  }
  return $found
}

proc midpoint {times} {
  expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc verdict {pass} {
  expr {$pass ? "pass" : "FAIL"}
}

# ----------------------------------------------------------------------
# Tree walk from each clock port
# ----------------------------------------------------------------------
# The walk passes buffers, inverters and clock gates and stops at
# flip-flops and macros. Clock gates are no registers to OpenSTA.
set clocks    {clk_sol clk_rx clk_reg}
set slew_rows {}
set registers [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    dict set registers [get_full_name $pin] $pin
  }
}

set tree    [dict create]
set others  [dict create]
set reached [dict create]
foreach clock $clocks {
  foreach kind {buffer gate register macro} {
    dict set tree $clock $kind {}
  }
  dict set others $clock 0
  set nets [get_nets [[[[ord::get_db_block] findBTerm $clock] getNet] getName]]
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set instance [$pin instance]
      set cell     [$instance liberty_cell]
      if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
        set kind macro
      } elseif {[dict exists $registers [get_full_name $pin]]} {
        set kind register
        dict set reached [get_full_name $pin] $clock
      } elseif {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
        set kind buffer
      } elseif {$cell ne "NULL" && [string match ICG* [$cell name]]} {
        set kind gate
      } else {
        dict incr others $clock
        continue
      }
      dict set tree $clock $kind [linsert [dict get $tree $clock $kind] end $pin]
      if {$kind in {buffer gate}} {
        foreach output [get_pins -of_objects $instance -filter "direction == output"] {
          if {[$output net] ne "NULL"} {
            lappend nets [$output net]
          }
        }
      }
    }
  }
}

# ----------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------
# Insertion is the mean over every flip-flop of the domain, and skew the
# spread of the flip-flops outside the late K5 group. The latest arrival
# is that of the domain's last flip-flop, K5 included, and it is held to
# the same limit as the mean. Both are taken midway between the early and
# late arrival, as the offsets are. The late arrival of the last
# flip-flop carries the derates of the constraints and is printed for
# information only.
set insertion_target 270.0
set insertion_limit  350.0
set skew_limit        80.0
set product_name     {^u_solver\.g_lane\[\d+\]\.u_mac\.product\[\d+\]}

set failures {}
set unreached [expr {[dict size $registers] - [dict size $reached]}]
if {$unreached > 0} {
  lappend failures "$unreached flip-flops on no clock port"
}

set arrivals  [dict create]
set products  [dict create]
set reference [dict create]
set insertion_rows {}
puts ""
puts "Clock tree of [file tail $::env(DB)], corner $corner, mode $mode"
puts "Parasitics: $parasitics"
puts ""
puts [format "%-8s %9s %11s %9s %9s %9s %9s %9s  %s" clock registers insertion latest target limit skew limit result]
puts [format "%-8s %9s %11s %9s %9s %9s %9s %9s" "" "" "mean ps" ps ps ps ps ps]
foreach clock $clocks {
  set untimed {}
  set latest      ""
  set latest_pin  ""
  set latest_late ""
  foreach pin [dict get $tree $clock register] {
    set found [clock_arrival $pin]
    if {![dict exists $found $clock]} {
      lappend untimed [get_full_name $pin]
      continue
    }
    set time [midpoint [dict get $found $clock]]
    if {$latest eq "" || $time > $latest} {
      set latest      $time
      set latest_pin  [get_full_name $pin]
      set latest_late [lindex [dict get $found $clock] 1]
    }
    if {[regexp $product_name [get_full_name [$pin instance]]]} {
      dict set products $clock [get_full_name $pin] $time
    } else {
      dict set arrivals $clock [get_full_name $pin] $time
    }
  }
  if {[llength $untimed]} {
    lappend failures "[llength $untimed] $clock flip-flops without a timed arrival (first [lindex $untimed 0])"
  }
  if {![dict exists $arrivals $clock]} {
    lappend failures "no timed flip-flop on $clock"
    lappend insertion_rows [list $clock 0 "" "" "" no]
    puts [format "%-8s %9d %11s %9s %9.0f %9.0f %9s %9.0f  FAIL" $clock 0 - - $insertion_target $insertion_limit - \
      $skew_limit]
    continue
  }

  set times [dict values [dict get $arrivals $clock]]
  dict set reference $clock [mean $times]
  if {[dict exists $products $clock]} {
    lappend times {*}[dict values [dict get $products $clock]]
  }
  set insertion [mean $times]
  set ranked    [lsort -real -stride 2 -index 1 [dict get $arrivals $clock]]
  set skew      [expr {[lindex $ranked end] - [lindex $ranked 1]}]
  if {$insertion > $insertion_limit} {
    lappend failures [format "insertion %s %.1f ps" $clock $insertion]
  }
  if {$latest > $insertion_limit} {
    lappend failures [format "latest arrival %s %.1f ps at %s" $clock $latest $latest_pin]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "skew %s %.1f ps (latest %s)" $clock $skew [lindex $ranked end-1]]
  }
  set within [expr {$insertion <= $insertion_limit && $latest <= $insertion_limit}]
  lappend insertion_rows [list $clock [llength $times] [format %.1f $insertion] [format %.1f $latest] $latest_pin \
    [expr {$within ? "yes" : "no"}] $latest_late]
  puts [format "%-8s %9d %11.1f %9.1f %9.0f %9.0f %9.1f %9.0f  %s" $clock [llength $times] $insertion $latest \
    $insertion_target $insertion_limit $skew $skew_limit [verdict [expr {$within && $skew <= $skew_limit}]]]
}
puts ""
foreach row $insertion_rows {
  lassign $row clock count insertion latest pin pass late
  if {$pin ne ""} {
    puts [format "%-8s latest flip-flop %s, late arrival %.1f ps" $clock $pin $late]
  }
}

# ----------------------------------------------------------------------
# Scheduled offsets
# ----------------------------------------------------------------------
# Offsets count from the mean arrival at the domain's flip-flops without
# K5. Macro pins are judged one by one, K5 by its mean.
set tolerance 15.0
set groups {
  K1 fakeregfile_128x64 wclk {^u_history_ram\d+\.u_macro$}          clk_rx   2 -40 "history write hold"
  K2 fakeregfile_128x64 rclk {^u_history_ram\d+\.u_macro$}          clk_sol  2 -50 "history read data setup"
  K3 fakeregfile_32x46  rclk {^g_bank\[\d+\]\.u_bank_ram\.u_macro$} clk_sol  8 -50 "bank read address and enable hold"
  K4 fakeregfile_32x46  wclk {^g_bank\[\d+\]\.u_bank_ram\.u_macro$} clk_sol  8 -40 "bank write hold"
}

set rows {}
puts ""
puts [format "%-3s %-36s %-8s %8s %9s %9s  %s" id sink clock "plan ps" "meas. ps" "arrival" result]
foreach {id master pin_name pattern clock count plan reason} $groups {
  set found  0
  set missed {}
  foreach pin [get_pins -quiet */$pin_name] {
    set instance [$pin instance]
    if {[get_property $instance ref_name] ne $master || ![regexp $pattern [get_full_name $instance]]} continue
    incr found
    set name  [get_full_name $pin]
    set times [clock_arrival $pin]
    if {![dict exists $times $clock] || ![dict exists $reference $clock]} {
      lappend failures "no $clock arrival at $name"
      lappend rows [list $id $name $clock $reason $plan "" no]
      puts [format "%-3s %-36s %-8s %8d %9s %9s  FAIL" $id $name $clock $plan - -]
      continue
    }
    set arrival [midpoint [dict get $times $clock]]
    set offset  [expr {$arrival - [dict get $reference $clock]}]
    set pass    [expr {abs($offset - $plan) <= $tolerance}]
    if {!$pass} {
      lappend missed [format "%s %+.1f ps" $name $offset]
    }
    lappend rows [list $id $name $clock $reason $plan [format %.1f $offset] [expr {$pass ? "yes" : "no"}]]
    puts [format "%-3s %-36s %-8s %8d %+9.1f %9.1f  %s" $id $name $clock $plan $offset $arrival [verdict $pass]]
  }
  if {$found != $count} {
    lappend failures "$id has $found $master $pin_name pins, want $count"
  }
  if {[llength $missed]} {
    lappend failures "$id [llength $missed] of $found pins off plan (first [lindex $missed 0])"
  }
}

# K5 product registers of the solver MACs
set plan   -20
set count  184
set sinks  {u_solver.g_lane[*].u_mac.product[*]}
set reason "product to write word setup"
set found  [expr {[dict exists $products clk_sol] ? [dict size [dict get $products clk_sol]] : 0}]
if {$found != $count} {
  lappend failures "K5 has $found timed product registers on clk_sol, want $count"
}
if {$found > 0 && [dict exists $reference clk_sol]} {
  set times  [dict values [dict get $products clk_sol]]
  set early  [tcl::mathfunc::min {*}$times]
  set late   [tcl::mathfunc::max {*}$times]
  set offset [expr {[mean $times] - [dict get $reference clk_sol]}]
  set pass   [expr {abs($offset - $plan) <= $tolerance}]
  if {!$pass} {
    lappend failures [format "K5 mean %+.1f ps" $offset]
  }
  lappend rows [list K5 "$sinks ($found)" clk_sol $reason $plan [format %.1f $offset] [expr {$pass ? "yes" : "no"}]]
  puts [format "%-3s %-36s %-8s %8d %+9.1f %9.1f  %s" K5 "product registers ($found)" clk_sol $plan $offset \
    [mean $times] [verdict $pass]]
  puts [format "K5 spread %.1f ps, from %.1f to %.1f ps" [expr {$late - $early}] $early $late]
} else {
  lappend rows [list K5 "$sinks (0)" clk_sol $reason $plan "" no]
}
puts "Tolerance is $tolerance ps on each offset."

# Delay of each macro clock gate, clock input to gated output
set gate_delays {}
puts ""
puts [format "%-44s %-8s %9s" "macro clock gate" clock "delay ps"]
foreach pin [get_pins -quiet -hierarchical *_gate.u_icg/GCLK] {
  set gate [get_full_name [$pin instance]]
  if {![regexp {_(r|w)clk_gate\.u_icg$} $gate]} continue
  set input  [clock_arrival [get_pins $gate/CLK]]
  set output [clock_arrival $pin]
  foreach clock [dict keys $output] {
    if {![dict exists $input $clock]} continue
    set delay [expr {[midpoint [dict get $output $clock]] - [midpoint [dict get $input $clock]]}]
    lappend gate_delays $delay
    puts [format "%-44s %-8s %9.1f" $gate $clock $delay]
  }
}
if {[llength $gate_delays]} {
  puts [format "macro clock gates: %d, delay %.1f to %.1f ps, mean %.1f ps" [llength $gate_delays] \
    [tcl::mathfunc::min {*}$gate_delays] [tcl::mathfunc::max {*}$gate_delays] [mean $gate_delays]]
} else {
  puts "macro clock gates: none found"
}

# ----------------------------------------------------------------------
# Offset table
# ----------------------------------------------------------------------
# The insertion rows, one a domain, leave the offset columns empty and
# give the mean and latest arrival in columns of their own.
if {[catch {
  file mkdir [file dirname $::env(OUT)]
  set stream [open $::env(OUT) w]
  puts $stream "id,sinks,clock,reason,plan_ps,measured_ps,corner,mode,pass,mean_ps,latest_ps"
  foreach row $rows {
    lassign $row id name clock reason plan offset pass
    puts $stream "$id,\"$name\",$clock,$reason,$plan,$offset,$corner,$mode,$pass,,"
  }
  foreach row $insertion_rows {
    lassign $row clock count insertion latest pin pass
    puts $stream "insertion,\"flip-flops ($count)\",$clock,insertion delay,,,$corner,$mode,$pass,$insertion,$latest"
  }
  close $stream
} message]} {
  fail "cannot write $::env(OUT): $message"
}

# ----------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------
# Every register, gate and macro clock pin is held to the 60 ps clock pin
# limit at the corner read here. The limit is judged at the typical
# corner, so meeting it at the slow corner covers it. Buffer inputs are
# listed for information.
set scale      [sta::time_sta_ui 1e-12]
set slew_limit 60.0

proc pin_slew {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) / $::scale}
}

puts ""
puts [format "%-8s %18s %18s %18s %18s %7s" clock "buffer inputs" "gate pins" "register pins" "macro pins" other]
foreach clock $clocks {
  set cells {}
  set over  {}
  set worst_pin  ""
  set worst_slew 0.0
  foreach kind {buffer gate register macro} {
    set worst 0.0
    foreach pin [dict get $tree $clock $kind] {
      set slew  [pin_slew $pin]
      set worst [expr {max($worst, $slew)}]
      if {$kind eq "buffer"} {
        continue
      }
      if {$slew > $slew_limit} {
        lappend over [get_full_name $pin]
      }
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin  [get_full_name $pin]
      }
    }
    lappend cells [format "%6d %8.1f ps" [llength [dict get $tree $clock $kind]] $worst]
  }
  puts [format "%-8s %18s %18s %18s %18s %7d" $clock {*}$cells [dict get $others $clock]]
  if {[llength $over]} {
    lappend failures [format "slew %s %d clock pins over %.0f ps (worst %.1f ps at %s)" $clock [llength $over] \
      $slew_limit $worst_slew $worst_pin]
  }
  lappend slew_rows [list $clock $worst_slew $worst_pin [llength $over]]
}
puts "Each column gives the pin count and the worst slew."
puts ""
foreach row $slew_rows {
  lassign $row clock slew pin count
  puts [format "%-8s worst clock pin slew %6.1f ps at %s, %d over %.0f ps  %s" $clock $slew $pin $count \
    $slew_limit [verdict [expr {$count == 0}]]]
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
puts ""
puts "Offset table written to $::env(OUT)"
if {[llength $failures]} {
  fail [join $failures ", "]
}
puts "PASS clock_report"
