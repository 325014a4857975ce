# ======================================================================
# area_dump.tcl  Instances and endpoint slack of a database
# ======================================================================

proc fail {reason} {
  puts "FAIL area_dump: $reason"
  exit 1
}

foreach name {DB SPEF OUT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
}
foreach name {DB SPEF} {
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}
set root [file dirname [file dirname [file normalize [info script]]]]
set out  [file normalize $::env(OUT)]

# ----------------------------------------------------------------------
# Slow corner libraries
# ----------------------------------------------------------------------
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries   {}
foreach tag {L R SL} {
  foreach pattern {AO_%sVT_SS_nldm_211120.lib.gz INVBUF_%sVT_SS_nldm_220122.lib.gz OA_%sVT_SS_nldm_211120.lib.gz
                   SEQ_%sVT_SS_nldm_220123.lib SIMPLE_%sVT_SS_nldm_211120.lib.gz} {
    lappend libraries $library_dir/asap7sc7p5t_[format $pattern $tag]
  }
}
lappend libraries $library_dir/fakeregfile_128x64.lib $library_dir/fakeregfile_32x46.lib

suppress_message STA 1212
foreach library $libraries {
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

# The port budgets are placed from the mean clock arrival, so the
# parasitics are read before the constraints and again after them, as in
# scripts/hold_buffers.tcl.
if {[catch {read_spef $::env(SPEF)} message]} {
  fail "cannot read $::env(SPEF): $message"
}
unset -nocomplain ::env(SDC_SCAN_FREE)
set ::clock_tree_built 1
cd $root
if {[catch {read_sdc constraints/func.sdc} message]} {
  fail "cannot read constraints/func.sdc: $message"
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# ----------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------
# One line per instance: name, master, LEF class, macro flag, area,
# output nets, input pins as pin=net, pin count.
set block  [ord::get_db_block]
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
if {[catch {open $out.instances w} stream]} {
  fail "cannot write $out.instances"
}
foreach inst [$block getInsts] {
  set master  [$inst getMaster]
  set area    [expr {[$master getWidth] * double([$master getHeight]) / ($micron * $micron)}]
  set outputs {}
  set inputs  {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs [$net getName]
    } elseif {[$iterm isInputSignal]} {
      lappend inputs "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  puts $stream [join [list [$inst getName] [$master getName] [$master getType] [$master isBlock] $area \
    [join $outputs " "] [join $inputs " "] [llength [$inst getITerms]]] "\t"]
}
close $stream

# ----------------------------------------------------------------------
# Setup slack of every register data pin, slow corner
# ----------------------------------------------------------------------
sta::find_timing -full_update
set stream [open $out.slack w]
set pins 0
foreach pin [all_registers -data_pins] {
  puts $stream "[get_full_name $pin]\t[get_property $pin slack_max]"
  incr pins
}
close $stream
if {$pins == 0} {
  fail "no register data pins in $::env(DB)"
}
puts [format "area_dump: %d instances, %d register data pins, worst setup slack %.1f ps" \
  [llength [$block getInsts]] $pins [expr {[sta::worst_slack -max] / [sta::time_sta_ui 1e-12]}]]
