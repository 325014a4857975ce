# ======================================================================
# stage_slack.tcl  Setup and hold slack of every endpoint
# ======================================================================

proc fail {reason} {
  puts "FAIL stage_slack: $reason"
  exit 1
}

foreach name {DB CORNER MODE PARASITICS OUT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
}
set corner     $::env(CORNER)
set mode       $::env(MODE)
set parasitics $::env(PARASITICS)
set root       [file dirname [file dirname [file normalize [info script]]]]
if {$corner ni {slow fast}} {
  fail "CORNER is '$corner', want slow or fast"
}
if {$mode ni {func shift flow}} {
  fail "MODE is '$mode', want func, shift or flow"
}

# ----------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process     [dict get {slow SS fast FF} $corner]
set scratch     [file dirname [file normalize $::env(OUT)]]
set libraries   {}
foreach tag {L R SL} {
  foreach pattern {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                   SEQ_%sVT_%s_nldm_220123.lib SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
    lappend libraries $library_dir/asap7sc7p5t_[format $pattern $tag $process]
  }
}
lappend libraries $library_dir/fakeregfile_128x64.lib $library_dir/fakeregfile_32x46.lib

# OpenSTA passes no clock edge through an ICG whose enable or scan
# enable is held at 1, as in shift mode. A run-time copy of each SEQ
# library drops the condition of the gate's clock arc, so that gated
# registers are timed as sign-off times them.
set read_list {}
foreach library $libraries {
  if {![file readable $library]} {
    fail "missing library $library"
  }
  if {[string match *_SEQ_* $library]} {
    set copy $scratch/[file tail $library]
    if {![file exists $copy]} {
      set text [read [set channel [open $library]]]
      close $channel
      set count [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
      if {$count == 0} {
        fail "no clock gate condition found in $library"
      }
      set channel [open $copy.part w]
      puts -nonewline $channel $text
      close $channel
      file rename -force $copy.part $copy
    }
    set library $copy
  }
  lappend read_list $library
}
suppress_message STA 1212
foreach library $read_list {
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
# Clock wires as the tree stage estimates them
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

proc load_parasitics {parasitics} {
  switch -- $parasitics {
    placement { estimate_parasitics -placement }
    global    { estimate_parasitics -global_routing }
    default {
      if {![file readable $parasitics]} {
        fail "cannot read $parasitics"
      }
      read_spef $parasitics
    }
  }
}
load_parasitics $parasitics

# Port budgets count from the mean register arrival, so the parasitics
# come before the constraints, and again after them for the port loads.
set ideal [expr {[info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS)}]
if {!$ideal} {
  set ::clock_tree_built 1
}
unset -nocomplain ::env(SDC_SCAN_FREE)
set sdc func
if {$mode eq "flow"} {
  set ::env(SDC_SCAN_FREE) 1
} elseif {$mode eq "shift"} {
  set sdc shift
}
cd $root
if {[catch {read_sdc constraints/$sdc.sdc} message]} {
  fail "cannot read constraints/$sdc.sdc: $message"
}
if {!$ideal} {
  set_propagated_clock [all_clocks]
}
if {$parasitics ni {placement global}} {
  load_parasitics $parasitics
}

# ----------------------------------------------------------------------
# Endpoint slacks
# ----------------------------------------------------------------------
set channel [open $::env(OUT) w]
puts $channel "check\tendpoint\tslack_ps"
set scale [sta::time_sta_ui 1e-12]
foreach {check side} {setup max hold min} {
  sta::find_timing -full_update
  set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
  set seen {}
  foreach end $ends {
    set name [get_full_name [get_property $end endpoint]]
    set slack [expr {[get_property $end slack] / $scale}]
    if {[dict exists $seen $name] && [dict get $seen $name] <= $slack} {
      continue
    }
    dict set seen $name $slack
  }
  dict for {name slack} $seen {
    puts $channel [format "%s\t%s\t%.2f" $check $name $slack]
  }
  puts [format "stage_slack: %s %s %s %s: worst %.2f ps over %d endpoints" \
          [file tail $::env(DB)] $parasitics $corner $mode \
          [expr {[sta::worst_slack -$side] / $scale}] [dict size $seen]]
}
close $channel
