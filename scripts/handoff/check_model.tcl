# ======================================================================
# check_model.tcl  Block timing model against netlist and SDC
# ======================================================================

proc fail {reason} {
  puts "FAIL check_model: $reason"
  exit 1
}

foreach name {MODEL NETLIST SDC MODE CORNER OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
}
set mode   $::env(MODE)
set corner $::env(CORNER)
foreach name {MODEL NETLIST SDC} {
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}

# Ports that the model may leave without arcs. Case analysis holds the two
# scan controls in both modes (0 in func, 1 in shift), and the ten top bits
# of the register data are unread on write and 0 on read.
set without_arcs {scan_en test_mode}
for {set bit 22} {$bit < 32} {incr bit} {
  lappend without_arcs "reg_wdata\[$bit\]" "reg_rdata\[$bit\]"
}

# ----------------------------------------------------------------------
# Ports of the netlist
# ----------------------------------------------------------------------
# The port declarations stand at the head of the module, ahead of the
# first wire.
set stream [open $::env(NETLIST)]
set header [read $stream 200000]
close $stream
set end [string first "\n wire " $header]
if {![string match "module vnle_trainer *" $header] || $end < 0} {
  fail "no module vnle_trainer at the head of $::env(NETLIST)"
}
set ports [dict create]
foreach {- direction range high low name} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([A-Za-z0-9_]+);} [string range $header 0 $end]] {
  if {$range eq ""} {
    dict set ports $name [list $direction 1]
  } else {
    dict set ports $name [list $direction [expr {$high - $low + 1}]]
  }
}
set bits [dict create]
dict for {name port} $ports {
  lassign $port direction width
  if {$width == 1} {
    dict set bits $name $direction
  } else {
    for {set bit 0} {$bit < $width} {incr bit} {
      dict set bits "$name\[$bit\]" $direction
    }
  }
}
puts "Netlist: [dict size $ports] ports, [dict size $bits] bits"

# ----------------------------------------------------------------------
# Clock of each port in the hand-off SDC
# ----------------------------------------------------------------------
set stream [open $::env(SDC)]
set constraints [read $stream]
close $stream
set port_clock [dict create]
foreach {- kind clock port} [regexp -all -inline -line \
    {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} $constraints] {
  dict set port_clock $port $clock
}
set periods [dict create]
foreach {- clock period port} [regexp -all -inline -line \
    {^create_clock -name (\S+) -period ([0-9.]+) \[get_ports \{(\S+)\}\]$} $constraints] {
  dict set periods $clock [list $period $port]
}
if {[dict size $periods] != 3} {
  fail "[dict size $periods] clocks in $::env(SDC), want 3"
}

# ----------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------
if {[catch {read_liberty $::env(MODEL)} message]} {
  fail "cannot read $::env(MODEL): $message"
}
set cell [lindex [get_lib_cells */vnle_trainer] 0]
if {$cell eq ""} {
  fail "no cell vnle_trainer in $::env(MODEL)"
}

set failures {}
set model_bits [dict create]
set supplies   {}
set ports_of_model [$cell liberty_port_iterator]
while {[$ports_of_model has_next]} {
  set port [$ports_of_model next]
  if {[$port is_pwr_gnd]} {
    lappend supplies [$port name]
    continue
  }
  if {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      dict set model_bits [$member name] [sta::liberty_port_direction $member]
    }
    $members finish
  } else {
    dict set model_bits [$port name] [sta::liberty_port_direction $port]
  }
}
$ports_of_model finish

if {[lsort $supplies] ne {VDD VSS}} {
  lappend failures "supply pins of the model are '[join [lsort $supplies] {, }]', want VDD and VSS"
}
dict for {name direction} $bits {
  if {![dict exists $model_bits $name]} {
    lappend failures "$name of the netlist is missing in the model"
  } elseif {[dict get $model_bits $name] ne $direction} {
    lappend failures "$name is $direction in the netlist and [dict get $model_bits $name] in the model"
  }
}
dict for {name direction} $model_bits {
  if {![dict exists $bits $name]} {
    lappend failures "$name of the model is no port of the netlist"
  }
}

# Arcs by the port they end at
set arcs [dict create]
foreach arc_set [$cell timing_arc_sets] {
  set from [$arc_set from]
  set to   [[$arc_set to] name]
  set role [$arc_set role]
  dict lappend arcs $to [list [expr {$from eq "NULL" ? "" : [$from name]}] $role]
}

set clocks  [dict create]
dict for {clock entry} $periods {
  dict set clocks [lindex $entry 1] $clock
}
set counted [dict create]
dict for {name direction} $bits {
  set found [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
  if {[dict exists $clocks $name]} {
    set roles [lmap arc $found {lindex $arc 1}]
    if {"max clock tree path" ni $roles || "min clock tree path" ni $roles} {
      lappend failures "clock $name has no insertion delay in the model"
    }
    continue
  }
  if {$name in $without_arcs} {
    if {[llength $found]} {
      lappend failures "$name has arcs, but case analysis or a constant should leave it without"
    }
    continue
  }
  if {![llength $found]} {
    lappend failures "$name has no arc in the model"
    continue
  }
  set related [lsort -unique [lmap arc $found {lindex $arc 0}]]
  set roles   [lsort -unique [lmap arc $found {lindex $arc 1}]]
  if {[llength $related] != 1 || ![dict exists $periods [lindex $related 0]]} {
    lappend failures "$name is related to [join $related {, }], want one clock port"
    continue
  }
  set clock [dict get $clocks [lindex $related 0]]
  if {$direction eq "output"} {
    set want {{Reg Clk to Q}}
  } elseif {[string match rst_* $name]} {
    set want {setup}
  } else {
    set want {hold setup}
  }
  if {$roles ne $want} {
    lappend failures "$name has arcs [join $roles {, }], want [join $want {, }]"
  }
  if {[dict exists $port_clock $name]} {
    if {[dict get $port_clock $name] ne $clock} {
      lappend failures "$name is timed on $clock in the model and on [dict get $port_clock $name] in the SDC"
    }
  } elseif {![string match rst_* $name]} {
    lappend failures "$name has arcs on $clock but no port budget in the SDC"
  }
  dict incr counted $clock
}
puts "Model [file tail $::env(MODEL)] of mode $mode: [dict size $model_bits] port bits, [llength [$cell timing_arc_sets]] arc sets"
dict for {clock count} $counted {
  puts [format "  %-8s %5d data ports with arcs" $clock $count]
}

# ----------------------------------------------------------------------
# The model in use
# ----------------------------------------------------------------------
# A top that holds the block as one instance is linked and timed, and
# every port with arcs must show a timed path through the model.
file mkdir $::env(OUT)
set top $::env(OUT)/model_top_${mode}_$corner.v
set stream [open $top w]
puts $stream "module vnle_trainer_top ([join [dict keys $ports] {, }]);"
dict for {name port} $ports {
  lassign $port direction width
  puts $stream [expr {$width == 1 ? "  $direction $name;" : "  $direction \[[expr {$width - 1}]:0\] $name;"}]
}
puts $stream "  vnle_trainer u_block ([join [lmap name [dict keys $ports] {string cat ".$name" "($name)"}] {, }]);"
puts $stream "endmodule"
close $stream

if {[catch {read_verilog $top} message] || [catch {link_design vnle_trainer_top} message]} {
  fail "cannot link a top around the model: $message"
}
dict for {clock entry} $periods {
  lassign $entry period port
  create_clock -name $clock -period $period [get_ports $port]
}
set timed {}
dict for {name direction} $bits {
  if {[dict exists $clocks $name] || $name in $without_arcs || ![dict exists $arcs $name]} continue
  set clock [dict get $clocks [lindex [dict get $arcs $name] 0 0]]
  if {$direction eq "output"} {
    set_output_delay 0 -clock $clock [get_ports $name]
  } else {
    set_input_delay 0 -clock $clock [get_ports $name]
  }
  lappend timed $name
}
set untimed {}
foreach name $timed {
  if {[dict get $bits $name] eq "output"} {
    set path [lindex [find_timing_paths -to [get_ports $name] -path_delay max] 0]
  } else {
    set path [lindex [find_timing_paths -from [get_ports $name] -path_delay max] 0]
  }
  if {$path eq ""} {
    lappend untimed $name
  }
}
puts "Top around the model: [expr {[llength $timed] - [llength $untimed]}] of [llength $timed] ports timed through it"
if {[llength $untimed]} {
  lappend failures "[llength $untimed] ports untimed through the model (first [lindex $untimed 0])"
}

puts ""
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL check_model: $failure"
  }
  fail "[llength $failures] problems in [file tail $::env(MODEL)]"
}
puts "PASS check_model"
