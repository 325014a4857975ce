# ======================================================================
# freeze_edit.tcl  Tap freeze ECO on release 1.2's final database
# ======================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/eco_util.tcl
load_design $::env(FREEZE_SOURCE)/6_final.odb $::env(FREEZE_SOURCE)/6_final.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set spef $::env(OBJECTS_DIR)/5_6_freeze_start.spef
eco_read_parasitics [list slow $spef fast $spef]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
eco_read_parasitics [list slow $spef fast $spef]

lassign [eco_slack] setup hold setup_count hold_count
puts [format "freeze: start setup %.2f ps (%d endpoints under 0), hold %.2f ps (%d)" $setup $setup_count $hold $hold_count]

# ----------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------
# Registers by RTL name, as synthesis named their flip-flops
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9]+_[A-Z0-9]+_$} [string map {\\ {}} [$inst getName]] -> name]} {
    dict set registers $name $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "freeze: no flip-flop for register $name"
  }
  dict get $::registers $name
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "freeze: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL"} {
    error "freeze: net [$net getName] has no driver"
  }
  $iterm getInst
}

proc expect_cell {inst pattern role} {
  set master [[$inst getMaster] getName]
  if {![regexp "^$pattern" $master]} {
    error "freeze: $role [$inst getName] is $master, not $pattern"
  }
}

proc expect_net {inst pin net role} {
  if {[pin_net $inst $pin] ne $net} {
    error "freeze: $role [$inst getName]/$pin is not on [$net getName]"
  }
}

# Output net of the input buffer of a port
proc port_buffer_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    error "freeze: port $port has [llength $loads] loads, not one input buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  expect_cell $buffer {(BUF|HB)} "input buffer of $port"
  pin_net $buffer Y
}

# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------
# Each new cell is recorded with the cell beside which it is placed.
set new_cells {}

proc new_cell {master name beside} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "freeze: cannot create $name ($master)"
  }
  lappend ::new_cells [list $inst $beside]
  return $inst
}

# Net names end in _net, since SPEF readers take a node of a net named
# like a cell for a pin of that cell.
proc new_net {name} {
  odb::dbNet_create [ord::get_db_block] ${name}_net
}

proc connect {inst pins} {
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
}

proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

set cells_before [eco_cells]
set nets_before  [eco_nets]
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# CONFIG[16], written with CONFIG's phase field and reset to 0. Its next
# state repeats that of phase[0] with reg_wdata[16] for reg_wdata[8].
set phase        [register {u_regs.phase[0]}]
set phase_next   [driver [pin_net $phase D]]
expect_cell $phase_next AOI21 "next state of phase[0]"
expect_net  $phase_next A1 [pin_net $phase QN] "next state of phase[0]"
set config_keep  [pin_net $phase_next A2]
set phase_write  [driver [pin_net $phase_next B]]
expect_cell $phase_write OAI21 "write term of phase[0]"
expect_net  $phase_write A1 [port_buffer_net {reg_wdata[8]}] "write term of phase[0]"
expect_net  $phase_write A2 $config_keep "write term of phase[0]"

set freeze       [new_cell [[$phase getMaster] getName] {u_regs.freeze$_SDFFE_PN0P_} $phase]
set freeze_n     [new_net freeze_config_n]
set freeze_write [new_cell [[$phase_write getMaster] getName] freeze_config_write $phase_write]
set freeze_next  [new_cell [[$phase_next getMaster] getName] freeze_config_next $phase_next]
connect $freeze       [list QN $freeze_n D [new_net freeze_config_d]]
connect $freeze_write [list A1 [port_buffer_net {reg_wdata[16]}] A2 $config_keep \
                            B [pin_net $phase_write B] Y [new_net freeze_config_write]]
connect $freeze_next  [list A1 $freeze_n A2 $config_keep B [pin_net $freeze_write Y] Y [pin_net $freeze D]]

# cfg_data[45], the shadow bit, loaded with the shadow from CONFIG[16]
# as cfg_data[44] is from LOADING[21]
set shadow       [register {u_regs.cfg_data[44]}]
set shadow_next  [driver [pin_net $shadow D]]
expect_cell $shadow_next OAI21 "next state of cfg_data[44]"
expect_net  $shadow_next A1 [pin_net [register {u_regs.loading[21]}] QN] "next state of cfg_data[44]"
set shadow_keep  [pin_net $shadow_next A2]
set shadow_hold  [driver [pin_net $shadow_next B]]
expect_cell $shadow_hold NAND2 "hold term of cfg_data[44]"
expect_net  $shadow_hold B $shadow_keep "hold term of cfg_data[44]"
set shadow_value [driver [pin_net $shadow_hold A]]
expect_cell $shadow_value INV "value of cfg_data[44]"
expect_net  $shadow_value A [pin_net $shadow QN] "value of cfg_data[44]"

set freeze_shadow       [new_cell [[$shadow getMaster] getName] {u_regs.cfg_data\[45\]$_DFFE_PP_} $shadow]
set freeze_shadow_value [new_cell [[$shadow_value getMaster] getName] freeze_shadow_value $shadow_value]
set freeze_shadow_hold  [new_cell [[$shadow_hold getMaster] getName] freeze_shadow_hold $shadow_hold]
set freeze_shadow_next  [new_cell [[$shadow_next getMaster] getName] freeze_shadow_next $shadow_next]
connect $freeze_shadow       [list QN [new_net freeze_shadow_n] D [new_net freeze_shadow_d]]
connect $freeze_shadow_value [list A [pin_net $freeze_shadow QN] Y [new_net freeze_shadow]]
connect $freeze_shadow_hold  [list A [pin_net $freeze_shadow_value Y] B $shadow_keep Y [new_net freeze_shadow_hold]]
connect $freeze_shadow_next  [list A1 $freeze_n A2 $shadow_keep B [pin_net $freeze_shadow_hold Y] \
                                   Y [pin_net $freeze_shadow D]]

# cfg_freeze, the working copy on clk_rx, loaded as cfg_loading[21]
set copy        [register {u_capture.cfg_loading[21]}]
set copy_next   [driver [pin_net $copy D]]
expect_cell $copy_next AOI21 "next state of cfg_loading[21]"
expect_net  $copy_next A1 [pin_net $copy QN] "next state of cfg_loading[21]"
set copy_keep   [pin_net $copy_next A2]
set copy_load   [driver [pin_net $copy_next B]]
expect_cell $copy_load NOR2 "load term of cfg_loading[21]"
expect_net  $copy_load A [pin_net $shadow_value Y] "load term of cfg_loading[21]"
expect_net  $copy_load B $copy_keep "load term of cfg_loading[21]"

set valid            [register u_capture.cfg_valid]
set freeze_copy      [new_cell [[$copy getMaster] getName] {u_capture.cfg_freeze$_DFFE_PP_} $valid]
set freeze_copy_load [new_cell [[$copy_load getMaster] getName] freeze_copy_load $valid]
set freeze_copy_next [new_cell [[$copy_next getMaster] getName] freeze_copy_next $valid]
connect $freeze_copy      [list QN [new_net freeze_copy_n] D [new_net freeze_copy_d]]
connect $freeze_copy_load [list A [pin_net $freeze_shadow_value Y] B $copy_keep Y [new_net freeze_copy_load]]
connect $freeze_copy_next [list A1 [pin_net $freeze_copy QN] A2 $copy_keep B [pin_net $freeze_copy_load Y] \
                                Y [pin_net $freeze_copy D]]

# Burst strobe. Every function load of burst's output sees the strobe
# masked while the valid working copy is frozen, which gives accept and
# drop of the patched RTL. The scan hop stays on the flip-flop.
set burst        [register u_capture.burst]
set burst_n      [pin_net $burst QN]
set burst_loads  {}
foreach iterm [$burst_n getITerms] {
  if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
    continue
  }
  lappend burst_loads $iterm
}
if {[llength $burst_loads] == 0} {
  error "freeze: the burst strobe has no function load"
}
set freeze_ignore [new_cell NOR2xp33_ASAP7_75t_R freeze_ignore $valid]
set freeze_burst  [new_cell OR2x2_ASAP7_75t_R freeze_burst $burst]
connect $freeze_ignore [list A [pin_net $valid QN] B [pin_net $freeze_copy QN] Y [new_net freeze_ignore]]
connect $freeze_burst  [list A $burst_n B [pin_net $freeze_ignore Y] Y [new_net freeze_burst_n]]
foreach iterm $burst_loads {
  rewire [$iterm getInst] [[$iterm getMTerm] getName] [pin_net $freeze_burst Y]
}
puts "freeze: [llength $burst_loads] loads of the burst strobe moved behind the freeze mask"

# Read data bit 16. LOADING[16] is read through the hold term of
# reg_rdata[16], which now also falls for a CONFIG read with FREEZE set.
# The CONFIG select is the one that the read mux pairs with phase[0].
set read         [register {u_regs.reg_rdata[16]}]
set read_next    [driver [pin_net $read D]]
expect_cell $read_next O2A1O1I "next state of reg_rdata[16]"
expect_net  $read_next A1 [pin_net [register {u_regs.loading[16]}] QN] "next state of reg_rdata[16]"
set read_hold    [pin_net $read_next B]
set read_loading [driver [pin_net $read_next A2]]
expect_cell $read_loading NAND2 "LOADING select of reg_rdata[16]"
set read_strobe  [pin_net $read_loading B]

set config_select ""
foreach iterm [[pin_net $phase QN] getITerms] {
  set inst [$iterm getInst]
  if {[regexp {^OAI22} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A1"} {
    set config_select [pin_net $inst A2]
    set read_term $inst
  }
}
if {$config_select eq ""} {
  error "freeze: no read mux term of phase[0] found"
}
foreach iterm [[pin_net $read_term Y] getITerms] {
  if {![$iterm isOutputSignal]} {
    expect_net [$iterm getInst] B $read_strobe "read mux of phase[0]"
  }
}

set freeze_read_select [new_cell NOR2xp33_ASAP7_75t_R freeze_read_select $read_next]
set freeze_read        [new_cell NAND2xp33_ASAP7_75t_R freeze_read $read_next]
set freeze_read_hold   [new_cell AND2x2_ASAP7_75t_R freeze_read_hold $read_next]
connect $freeze_read_select [list A $freeze_n B $config_select Y [new_net freeze_read_select]]
connect $freeze_read        [list A [pin_net $freeze_read_select Y] B $read_strobe Y [new_net freeze_read_n]]
connect $freeze_read_hold   [list A $read_hold B [pin_net $freeze_read Y] Y [new_net freeze_read_hold]]
rewire $read_next B [pin_net $freeze_read_hold Y]

# ----------------------------------------------------------------------
# Counter wrap
# ----------------------------------------------------------------------
# Every change of a dropped or singular count sets its error bit, the
# wrap to 0 included, so the non-zero term of each compare is removed
# with the cells that only it used. SINGULAR takes in its place bit 33
# of the sol snapshot, which marks the first snapshot after a clk_sol
# reset.
set removed_cells {}

proc fanin_registers {net} {
  set found {}
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[llength [$net getBTerms]]} {
      lappend found [[lindex [$net getBTerms] 0] getName]
      continue
    }
    set inst [driver $net]
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.*)\$_[A-Z0-9]+_[A-Z0-9]+_$} $name -> register]} {
      lappend found $register
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  lsort -unique $found
}

# A zero test of bits 31 to 16 of a snapshot register
proc is_zero_term {net snapshot} {
  set bits {}
  for {set bit 16} {$bit < 32} {incr bit} {
    lappend bits "$snapshot\[$bit\]"
  }
  expr {[fanin_registers $net] eq [lsort $bits]}
}

# Removes a cell, then every combinational cell that only it fed
proc remove_cell {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend ::removed_cells [$inst getName]
  odb::dbInst_destroy $inst
  foreach net [lsort -unique $inputs] {
    if {[llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    set source [$net getFirstOutput]
    if {$source ne "NULL" && ![regexp {^(SDFH|DFF|ICG)} [[[$source getInst] getMaster] getName]]} {
      remove_cell [$source getInst]
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

# The next state of each error bit ORs the event into the bit. Its B
# input is 0 exactly on an event.
set dropped_error [register u_regs.error_dropped]
set dropped_next  [driver [pin_net $dropped_error D]]
expect_cell $dropped_next O2A1O1I "next state of error_dropped"
set dropped_none  [driver [pin_net $dropped_next B]]
expect_cell $dropped_none OR4 "event term of error_dropped"

set dropped_terms {}
set dropped_zero  {}
foreach pin {A B C D} {
  set net [pin_net $dropped_none $pin]
  if {[is_zero_term $net u_capture.snap_data]} {
    lappend dropped_zero $pin
  } else {
    lappend dropped_terms $net
  }
}
if {[llength $dropped_zero] != 1} {
  error "freeze: event term of error_dropped has [llength $dropped_zero] zero tests, not one"
}

set wrap_dropped [new_cell OR3x1_ASAP7_75t_R wrap_dropped_none $dropped_next]
lassign $dropped_terms term_a term_b term_c
connect $wrap_dropped [list A $term_a B $term_b C $term_c]
set dropped_none_net [pin_net $dropped_none Y]
remove_cell $dropped_none
connect $wrap_dropped [list Y $dropped_none_net]

set singular_error [register u_regs.error_singular]
set singular_next  [driver [pin_net $singular_error D]]
expect_cell $singular_next O2A1O1I "next state of error_singular"
set singular_none  [driver [pin_net $singular_next B]]
expect_cell $singular_none OAI31 "event term of error_singular"
set singular_event [driver [pin_net $singular_none B]]
expect_cell $singular_event AOI311 "event enable of error_singular"
foreach pin {A1 A2 A3} {
  if {[lsearch -glob [fanin_registers [pin_net $singular_event $pin]] {u_regs.sol_singular*}] >= 0} {
    error "freeze: $pin of the event enable of error_singular reads the singular copy"
  }
}
set zero_bits {}
foreach pin {A1 A2 A3} {
  lappend zero_bits {*}[fanin_registers [pin_net $singular_event $pin]]
}
set snapshot_bits {}
for {set bit 16} {$bit < 32} {incr bit} {
  lappend snapshot_bits "u_pass_ctrl.snap_data\[$bit\]"
}
if {[lsort -unique $zero_bits] ne [lsort $snapshot_bits]} {
  error "freeze: A1 to A3 of the event enable of error_singular are not the zero test of the singular count"
}

# first_pending is 1 from a clk_sol reset until the next snapshot is
# taken, and snap_data[33] carries it to clk_reg. The take is snap_ack
# low with the synchronized request high, as for every snapshot bit.
set ack       [register u_pass_ctrl.snap_ack]
set request   [register u_pass_ctrl.u_snap_sync.q]
set request_n [pin_net $request QN]
set ack_next  [driver [pin_net $ack D]]
expect_cell $ack_next NOR2 "next state of snap_ack"
expect_net  $ack_next A $request_n "next state of snap_ack"

proc inverter_of {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^INV} [[$inst getMaster] getName]]} {
      return [pin_net $inst Y]
    }
  }
  error "freeze: no inverter on [$net getName]"
}
set request_q [inverter_of $request_n]

# The reset term of snap_ack is active high, behind buffers. Its inverter
# at the reset synchronizer gives the active-low reset.
set reset [pin_net $ack_next B]
while {[regexp {^(BUF|HB)} [[[driver $reset] getMaster] getName]]} {
  set reset [pin_net [driver $reset] A]
}
set reset_n ""
set queue [list $reset]
while {[llength $queue] && $reset_n eq ""} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[regexp {^INV} [[$inst getMaster] getName]]} {
      set reset_n [pin_net $inst Y]
      break
    }
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend queue [pin_net $inst Y]
    }
  }
}
if {$reset_n eq ""} {
  error "freeze: no active-low clk_sol reset at [$reset getName]"
}

set pending      [new_cell [[$ack getMaster] getName] {u_pass_ctrl.first_pending$_SDFFE_PN1P_} $ack]
set pending_next [new_cell A2O1A1Ixp33_ASAP7_75t_R wrap_pending_next $ack]
connect $pending      [list QN [new_net wrap_pending_n] D [new_net wrap_pending_d]]
connect $pending_next [list A1 $request_q A2 [pin_net $ack QN] B [pin_net $pending QN] C $reset_n \
                            Y [pin_net $pending D]]

# snap_data[33] is loaded as snap_data[32]
set solving       [register {u_pass_ctrl.snap_data[32]}]
set solving_next  [driver [pin_net $solving D]]
expect_cell $solving_next OAI21 "next state of snap_data[32]"
set solving_keep  [pin_net $solving_next A2]
set solving_hold  [driver [pin_net $solving_next B]]
expect_cell $solving_hold NAND2 "hold term of snap_data[32]"
set solving_value [driver [pin_net $solving_hold A]]
expect_cell $solving_value INV "value of snap_data[32]"
expect_net  $solving_value A [pin_net $solving QN] "value of snap_data[32]"

set first       [new_cell [[$solving getMaster] getName] {u_pass_ctrl.snap_data\[33\]$_DFFE_PP_} $solving]
set first_value [new_cell [[$solving_value getMaster] getName] wrap_first_value $solving_value]
set first_hold  [new_cell [[$solving_hold getMaster] getName] wrap_first_hold $solving_hold]
set first_next  [new_cell [[$solving_next getMaster] getName] wrap_first_next $solving_next]
connect $first       [list QN [new_net wrap_first_n] D [new_net wrap_first_d]]
connect $first_value [list A [pin_net $first QN] Y [new_net wrap_first]]
connect $first_hold  [list A [pin_net $first_value Y] B [pin_net $solving_hold B] Y [new_net wrap_first_hold]]
connect $first_next  [list A1 [pin_net $pending QN] A2 $solving_keep B [pin_net $first_hold Y] \
                           Y [pin_net $first D]]

set wrap_singular [new_cell NOR3xp33_ASAP7_75t_R wrap_singular_event $singular_none]
connect $wrap_singular [list A [pin_net $first_value Y] B [pin_net $singular_event B] C [pin_net $singular_event C]]
set singular_event_net [pin_net $singular_event Y]
remove_cell $singular_event
connect $wrap_singular [list Y $singular_event_net]
puts "freeze: [llength $removed_cells] cells of the non-zero terms removed: [lsort $removed_cells]"

global_connect
puts "freeze: [llength $new_cells] cells added"
orfs_write_db $::env(RESULTS_DIR)/5_6_freeze_edit.odb

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
# Each new cell starts on the cell it sits beside and is legalized with
# every other cell locked.
set movable {}
foreach item $new_cells {
  lassign $item inst beside
  $inst setLocation {*}[$beside getLocation]
  $inst setPlacementStatus PLACED
  lappend movable $inst
}
set locked [eco_lock_others $movable]
detailed_placement
eco_unlock $locked
check_placement -verbose
foreach item $new_cells {
  lassign $item inst beside
  lassign [$inst getLocation] x y
  lassign [$beside getLocation] bx by
  puts [format "freeze: %-36s %-22s at %8.3f %8.3f um, %5.2f um from %s" [$inst getName] \
          [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
          [expr {(abs($x - $bx) + abs($y - $by)) / 1000.0}] [$beside getName]]
}
orfs_write_db $::env(RESULTS_DIR)/5_7_freeze_place.odb

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------
# Register leaves of each domain: nets driven by a buffer that feed only
# flip-flops. The walk from the port stops at clock gates, so gated nets
# are never leaves, and nets that reach a macro pin or a K5 product
# register are left out (design review DR-23).
set product_pattern {^u_solver\.g_lane\\?\[\d+\\?\]\.u_mac\.product\\?\[}

proc register_leaves {clock} {
  set leaves {}
  set queue [list [[[ord::get_db_block] findBTerm $clock] getNet]]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set flops 0
    set other 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
        incr other
      } elseif {[regexp {^(SDFH|DFF)} $master] && ![regexp $::product_pattern [$inst getName]]} {
        incr flops
      } else {
        incr other
      }
    }
    set driver [$net getFirstOutput]
    if {$flops > 0 && $other == 0 && $driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      lappend leaves [list $net [$driver getInst]]
    }
  }
  return $leaves
}

# Clock port of a flip-flop, through buffers and clock gates
proc clock_of {inst} {
  set net [pin_net $inst CLK]
  set path {}
  while {![dict exists $::clock_of_net $net]} {
    if {[llength [$net getBTerms]]} {
      dict set ::clock_of_net $net [[lindex [$net getBTerms] 0] getName]
      break
    }
    lappend path $net
    set source [driver $net]
    set input [$source findITerm A]
    if {$input eq "NULL"} {
      set input [$source findITerm CLK]
    }
    set net [$input getNet]
  }
  set clock [dict get $::clock_of_net $net]
  foreach net $path {
    dict set ::clock_of_net $net $clock
  }
  return $clock
}
set clock_of_net [dict create]

foreach {flop reference} [list $freeze $phase $freeze_shadow $shadow $freeze_copy $valid $pending $ack $first $solving] {
  set clock [clock_of $reference]
  set best ""
  foreach leaf [register_leaves $clock] {
    lassign $leaf net buffer
    lassign [$buffer getLocation] bx by
    lassign [$flop getLocation] fx fy
    set gap [expr {abs($bx - $fx) + abs($by - $fy)}]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $net $gap]
    }
  }
  if {$best eq ""} {
    error "freeze: no register leaf of $clock"
  }
  lassign $best net gap
  [$flop findITerm CLK] connect $net
  puts [format "freeze: %s on %s leaf %s, %.2f um from its buffer" [$flop getName] $clock [$net getName] \
          [expr {$gap / 1000.0}]]
}

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
# Each new flip-flop follows the nearest flip-flop of its domain whose
# output feeds the next scan input directly. It takes that flip-flop's
# scan enable, and the next flip-flop now shifts from the new one
# (design review DR-21).
proc scan_next {inst} {
  foreach iterm [[pin_net $inst QN] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return ""
}

set spliced {}
foreach flop [list $freeze $freeze_shadow $freeze_copy $pending $first] {
  set clock [clock_of $flop]
  lassign [$flop getLocation] fx fy
  set best ""
  foreach inst [$block getInsts] {
    if {$inst eq $flop || ![regexp {^SDFH} [[$inst getMaster] getName]] || [lsearch -exact $spliced $inst] >= 0} {
      continue
    }
    if {[[$inst findITerm CLK] getNet] eq "NULL" || [scan_next $inst] eq "" || [clock_of $inst] ne $clock} {
      continue
    }
    lassign [$inst getLocation] x y
    set gap [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $inst $gap]
    }
  }
  lassign $best previous gap
  set next [scan_next $previous]
  set next_inst [$next getInst]
  $next disconnect
  $next connect [pin_net $flop QN]
  connect $flop [list SI [pin_net $previous QN] SE [pin_net $previous SE]]
  lappend spliced $flop $previous $next_inst
  puts [format "freeze: %s spliced between %s and %s, %.2f um from the first" [$flop getName] \
          [$previous getName] [$next_inst getName] [expr {$gap / 1000.0}]]
}

# Chains traced from scan_in to scan_out, in the format of the stitching
# report. The new flip-flops lengthen their chains, and every other
# chain must keep its length.
proc scan_first {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend queue [pin_net $inst Y]
      }
    }
    if {[llength [$net getBTerms]] && [string match scan_out* [[lindex [$net getBTerms] 0] getName]]} {
      return ""
    }
  }
  return ""
}

set report_in [open $::env(FREEZE_CHAINS)]
set base_chains [split [string trim [read $report_in]] \n]
close $report_in
set report {}
foreach line $base_chains {
  lassign $line chain clock length
  set flops {}
  set inst [scan_first [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  while {$inst ne ""} {
    lappend flops $inst
    if {[llength $flops] > 1000} {
      error "freeze: scan chain $chain does not end"
    }
    set inst [scan_first [pin_net $inst QN]]
  }
  set added [expr {[llength $flops] - $length}]
  lappend report [format "%2d  %-7s  %3d  %s  %s" $chain $clock [llength $flops] \
                    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  if {$added != 0} {
    puts "freeze: chain $chain ($clock) now has [llength $flops] flip-flops, $added more"
  }
  foreach flop [list $freeze $freeze_shadow $freeze_copy $pending $first] {
    if {[lsearch -exact $flops $flop] >= 0 && [clock_of $flop] ne $clock} {
      error "freeze: [$flop getName] is on chain $chain of $clock"
    }
  }
}
set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $file [join $report \n]
close $file
orfs_write_db $::env(RESULTS_DIR)/5_8_freeze_scan.odb

# ----------------------------------------------------------------------
# Hold and slew on the touched nets
# ----------------------------------------------------------------------
# Every other net and cell is marked dont_touch, so the repairs can only
# buffer or size what the ECO changed. The new nets keep their placement
# estimates, and the others take the start's extraction again.
estimate_parasitics -placement
eco_read_parasitics [list slow $spef fast $spef]
set touched [eco_touched_nets $cells_before $nets_before]
set kept [dict create]
foreach object [concat [$block getNets] [$block getInsts]] {
  dict set kept $object [$object isDoNotTouch]
  $object setDoNotTouch 1
}
foreach net $touched {
  $net setDoNotTouch 0
}
foreach item $new_cells {
  [lindex $item 0] setDoNotTouch 0
}
puts "freeze: [llength $touched] nets touched"

lassign [eco_slack] setup hold setup_count hold_count
puts [format "freeze: after the edits setup %.2f ps (%d endpoints under 0), hold %.2f ps (%d)" \
        $setup $setup_count $hold $hold_count]
repair_design -slew_margin 20 -verbose
repair_timing -hold -hold_margin 5 -verbose
lassign [eco_slack] setup hold setup_count hold_count
puts [format "freeze: after the repairs setup %.2f ps (%d endpoints under 0), hold %.2f ps (%d)" \
        $setup $setup_count $hold $hold_count]
dict for {object flag} $kept {
  $object setDoNotTouch $flag
}
orfs_write_db $::env(RESULTS_DIR)/5_9_freeze_repair.odb

# ----------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------
eco_place_and_route $cells_before $nets_before 5_9_freeze

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
eco_report_result 5_9_freeze_result
