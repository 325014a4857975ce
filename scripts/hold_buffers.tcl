# ======================================================================
# hold_buffers.tcl  Hold-buffer area and worst hold slack
# ======================================================================

proc fail {reason} {
  puts "FAIL hold_buffers: $reason"
  exit 1
}

foreach name {DB CORNER FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
}
set corner $::env(CORNER)
set mode   [expr {[info exists ::env(MODE)] && $::env(MODE) ne "" ? $::env(MODE) : "func"}]
set root   [file dirname [file dirname [file normalize [info script]]]]
if {$corner ni {slow fast}} {
  fail "CORNER is '$corner', want slow or fast"
}
if {$mode ni {func shift}} {
  fail "MODE is '$mode', want func or shift"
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

# Shift mode holds SE of every clock gate at 1, which the kit's ICG views
# do not pass in OpenSTA, so that mode reads copies of the SEQ libraries.
if {$mode eq "shift"} {
  source $root/scripts/handoff/libraries.tcl
  set copies [expr {[info exists ::env(LIBERTY_COPIES)] ? $::env(LIBERTY_COPIES) : "/tmp/vnle_liberty"}]
  if {[catch {corner_libraries $corner $copies} libraries]} {
    fail "cannot copy the SEQ libraries: $libraries"
  }
}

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

# repair_timing -hold names each buffer it inserts "hold" and a number
# (RSZ-0032 in the flow log), and resizing keeps the name.
proc hold_names {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}
set timed_names [hold_names [ord::get_db_block]]

# A damaged copy for the test of this script
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  if {[catch {source $::env(CASE)} message]} {
    fail "cannot apply $::env(CASE): $message"
  }
}

proc load_parasitics {} {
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
    return "extracted, [file tail $::env(SPEF)]"
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  return "ESTIMATED from placement (no SPEF given)"
}
load_parasitics

# The port budgets in the constraints are placed from the mean clock
# arrival, so parasitics come first. They are loaded again afterwards,
# because OpenSTA times a port load set after them wrongly until then.
unset -nocomplain ::env(SDC_SCAN_FREE)
set ::clock_tree_built 1
cd $root
if {[catch {read_sdc constraints/$mode.sdc} message]} {
  fail "cannot read constraints/$mode.sdc: $message"
}
set_propagated_clock [all_clocks]
set parasitics [load_parasitics]

# ----------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------
# Fill and decap cells (LEF class CORE SPACER) and macros are not counted
# in the cell area.
set block    [ord::get_db_block]
set micron   [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set buffers  0
set hold     0.0
set cells    0.0
set masters  [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set area  [expr {[$master getWidth] * double([$master getHeight]) / ($micron * $micron)}]
  set cells [expr {$cells + $area}]
  if {[regexp {^hold\d+$} [$inst getName]]} {
    incr buffers
    set hold [expr {$hold + $area}]
    dict incr masters [$master getName]
  }
}
if {$cells <= 0.0} {
  fail "no standard cells in $::env(DB)"
}
set share [expr {100.0 * $hold / $cells}]

# ----------------------------------------------------------------------
# Hold buffers by stage
# ----------------------------------------------------------------------
# Each stage database holds every hold buffer inserted up to that stage,
# so the difference between two stages is what the later repair added.
# The timed database must hold as many as the last stage.
set stages {}
if {[info exists ::env(HOLD_STAGES)] && $::env(HOLD_STAGES) ne ""} {
  set previous {}
  foreach path $::env(HOLD_STAGES) {
    set label [file tail [file dirname $path]]/[file tail $path]
    if {[file normalize $path] eq [file normalize $::env(DB)]} {
      set names $timed_names
    } else {
      if {![file readable $path]} {
        fail "cannot read the stage database $path"
      }
      set stage_db [odb::dbDatabase_create]
      if {[catch {odb::read_db $stage_db $path} message]} {
        fail "cannot read the stage database $path: $message"
      }
      set names [hold_names [[$stage_db getChip] getBlock]]
      odb::dbDatabase_destroy $stage_db
    }
    set before [dict create]
    foreach name $previous {
      dict set before $name 1
    }
    set added 0
    foreach name $names {
      if {![dict exists $before $name]} {
        incr added
      }
    }
    set removed [expr {[llength $previous] - ([llength $names] - $added)}]
    lappend stages [list $label [llength $names] $added $removed]
    set previous $names
  }
}

# The flow's logs count the buffers that repair_timing inserted
# (RSZ-0032), but only in the repair's last pass. A pass restarts the
# Buffers column of the verbose table, and the log then undercounts (run
# 12's global route: 210 logged, 349 inserted). With stage databases the
# logs are a note, and without them they are the only second count.
set logged ""
set log_notes {}
set restarts {}
if {[info exists ::env(HOLD_LOGS)] && $::env(HOLD_LOGS) ne ""} {
  set logged 0
  foreach log $::env(HOLD_LOGS) {
    if {[catch {open $log} stream]} {
      fail "cannot read $log"
    }
    set text [read $stream]
    close $stream
    set count 0
    foreach {- inserted} [regexp -all -inline {RSZ-0032\] Inserted (\d+) hold buffers} $text] {
      incr count $inserted
    }
    incr logged $count

    set restarted 0
    foreach chunk [lrange [split [string map [list {RSZ-0032]} \x01] $text] \x01] 0 end-1] {
      set start [string last {RSZ-0046]} $chunk]
      if {$start < 0} {
        continue
      }
      set table [string range $chunk $start end]
      set previous 0
      foreach {- inserted} [regexp -all -inline -line {^\s*(?:\d+|final)\s*\|\s*\d+\s*\|\s*(\d+)\s*\|} $table] {
        if {$inserted < $previous} {
          lappend restarts [file tail $log]
          incr restarted
        }
        set previous $inserted
      }
    }
    lappend log_notes [list [file tail $log] $count $restarted]
  }
}

# ----------------------------------------------------------------------
# Hold slack
# ----------------------------------------------------------------------
sta::find_timing -full_update
# The path end is read before any other search, which would free it.
set worst [lindex [find_timing_paths -path_delay min -group_path_count 1] 0]
if {$worst eq ""} {
  fail "no hold path is timed"
}
set endpoint   [get_full_name [get_property $worst endpoint]]
set slack      [expr {[sta::worst_slack -min] / [sta::time_sta_ui 1e-12]}]
set violations [sta::endpoint_violation_count min]

# Macro pins have only a typical view, so their slack is an estimate.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins {*}[get_pins -of_objects [sta::find_instance [$inst getName]] -filter "direction == input"]
  }
}
set macro_slack    ""
set macro_endpoint ""
set macro_worst [lindex [find_timing_paths -path_delay min -to $macro_pins -group_path_count 1] 0]
if {$macro_worst ne ""} {
  set macro_endpoint [get_full_name [get_property $macro_worst endpoint]]
  set macro_slack    [expr {[get_property $macro_worst slack] / [sta::time_sta_ui 1e-12]}]
}

# ----------------------------------------------------------------------
# Hold buffers on input-port paths
# ----------------------------------------------------------------------
# The fan-out of a port stops at the first register, so these are the
# buffers between the input and its first stage.
set port_groups {
  clk_rx  {rx_data[*] rx_burst}
  clk_reg {reg_req reg_wr reg_addr[*] reg_wdata[*]}
  scan    {scan_in[*]}
}
set on_ports [dict create]
foreach {group ports} $port_groups {
  set count 0
  foreach cell [get_fanout -from [get_ports $ports] -flat -only_cells] {
    if {[regexp {^hold\d+$} [get_full_name $cell]]} {
      incr count
    }
  }
  dict set on_ports $group $count
}
proc share_of {count total} {
  expr {$total > 0 ? 100.0 * $count / $total : 0.0}
}

puts ""
puts "Hold buffers of [file tail $::env(DB)], corner $corner, mode $mode"
puts "Parasitics: $parasitics"
puts ""
puts [format "%-28s %12s" "hold buffers" $buffers]
if {[llength $stages]} {
  puts [format "%-28s %12s   (%s)" "in the last stage database" [lindex $stages end 1] [lindex $stages end 0]]
}
if {$logged ne ""} {
  puts [format "%-28s %12s%s" "inserted, by the flow logs" $logged [expr {[llength $stages] ? "   (note only)" : ""}]]
}
puts [format "%-28s %12.2f um2" "hold-buffer area" $hold]
puts [format "%-28s %12.2f um2" "standard-cell area" $cells]
puts [format "%-28s %12.2f %%   (limit under 8%%)" "hold-buffer share" $share]
puts [format "%-28s %12.1f ps  (%s)" "worst hold slack" $slack $endpoint]
puts [format "%-28s %12d" "hold violations" $violations]
if {$macro_slack ne ""} {
  puts [format "%-28s %12.1f ps  (%s, estimate)" "worst hold at macro pins" $macro_slack $macro_endpoint]
}
puts ""
dict for {group count} $on_ports {
  puts [format "%-28s %12d   (%.1f%% of hold buffers)" "on $group input paths" $count [share_of $count $buffers]]
}
puts ""
dict for {name count} [lsort -stride 2 -index 0 $masters] {
  puts [format "  %-26s %12d" $name $count]
}

if {[llength $stages]} {
  puts ""
  puts [format "  %-26s %12s %8s %8s" "stage database" "hold buffers" "added" "removed"]
  foreach stage $stages {
    puts [format "  %-26s %12d %8d %8d" {*}$stage]
  }
}
if {[llength $log_notes]} {
  puts ""
  puts [format "  %-26s %12s %8s" "flow log" "RSZ-0032" "restarts"]
  foreach note $log_notes {
    puts [format "  %-26s %12d %8d" {*}$note]
  }
}

# ----------------------------------------------------------------------
# Summary row
# ----------------------------------------------------------------------
if {[info exists ::env(OUT)] && $::env(OUT) ne ""} {
  if {[catch {
    file mkdir [file dirname $::env(OUT)]
    set stream [open $::env(OUT) w]
    puts $stream "corner,mode,buffers,logged,hold_um2,cell_um2,share_pct,worst_ps,endpoint,violations,macro_ps,macro_endpoint,clk_rx_inputs,clk_reg_inputs,scan_inputs,staged"
    puts $stream [join [list $corner $mode $buffers $logged [format %.2f $hold] [format %.2f $cells] [format %.3f $share] \
      [format %.2f $slack] $endpoint $violations [expr {$macro_slack eq "" ? "" : [format %.2f $macro_slack]}] \
      $macro_endpoint [dict get $on_ports clk_rx] [dict get $on_ports clk_reg] [dict get $on_ports scan] \
      [expr {[llength $stages] ? [lindex $stages end 1] : ""}]] ,]
    close $stream
  } message]} {
    fail "cannot write $::env(OUT): $message"
  }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
# The share is only final once hold is met, so a violation fails too.
set failures {}
if {$share >= 8.0} {
  lappend failures [format "hold buffers %.2f%% of the cell area" $share]
}
if {$slack < 0.0} {
  lappend failures [format "worst hold slack %.1f ps at %s, %d endpoints" $slack $endpoint $violations]
}
if {[llength $stages]} {
  set staged [lindex $stages end 1]
  if {$staged != $buffers} {
    lappend failures "$buffers instances named hold, but the stage databases end at $staged ([lindex $stages end 0])"
  }
} elseif {[llength $restarts]} {
  lappend failures "the flow logs cannot count the hold buffers, since the repair restarted its count\
    in [join [lsort -unique $restarts] {, }] ([llength $restarts] times) and RSZ-0032 gives its last pass"
} elseif {$logged ne "" && $logged != $buffers} {
  lappend failures "$buffers instances named hold, but the flow logs count $logged inserted"
}
puts ""
if {[llength $failures]} {
  fail [join $failures ", "]
}
puts "PASS hold_buffers"
