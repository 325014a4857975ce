# ======================================================================
# clock_gates.tcl  Clock gate and enable of each macro clock pin
# ======================================================================

proc fail {reason} {
  puts "FAIL clock_gates: $reason"
  exit 1
}

if {![info exists ::env(DB)] || $::env(DB) eq ""} {
  fail "environment variable DB is not set"
}
if {![file readable $::env(DB)]} {
  fail "cannot read $::env(DB)"
}
if {[catch {read_db $::env(DB)} message]} {
  fail "cannot read $::env(DB): $message"
}

# A damaged copy for the test of this script
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
  if {[catch {source $::env(CASE)} message]} {
    fail "cannot apply $::env(CASE): $message"
  }
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------
# Each clock pin is gated by the enable of its own port, and its tree
# starts at the port given here.
set macro_pins {
  fakeregfile_128x64 {rclk ren_in clk_sol wclk wen_in clk_rx}
  fakeregfile_32x46  {rclk ren_in clk_sol wclk wen_in clk_sol}
}
set macro_count {fakeregfile_128x64 2 fakeregfile_32x46 8}
set pin_count   20

proc display {name} {
  string map {\\ ""} $name
}

proc iterm_name {iterm} {
  display "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    return buffer
  }
  if {[regexp {^(INV|CKINV)} $master]} {
    return inverter
  }
  if {[string match ICG* $master]} {
    return gate
  }
  return other
}

proc input_iterm {inst name} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ($name eq "" || [[$iterm getMTerm] getName] eq $name)} {
      lappend found $iterm
    }
  }
  expr {[llength $found] == 1 ? [lindex $found 0] : "NULL"}
}

# ----------------------------------------------------------------------
# Source of a signal
# ----------------------------------------------------------------------
# Follows a net back through buffers and inverters to the first other
# driver. Returns {driver inversions}, where the driver is "port NAME",
# "pin INST/PIN", "undriven NET" or "unconnected".
proc signal_source {net} {
  set inversions 0
  set seen {}
  while {1} {
    if {$net eq "NULL"} {
      return [list unconnected $inversions]
    }
    if {[dict exists $seen [$net getName]]} {
      return [list "loop at [display [$net getName]]" $inversions]
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list "port [$bterm getName]" $inversions]
        }
      }
      return [list "undriven [display [$net getName]]" $inversions]
    }
    set inst [$driver getInst]
    set kind [cell_kind $inst]
    set input [input_iterm $inst ""]
    if {$kind ni {buffer inverter} || $input eq "NULL"} {
      return [list "pin [iterm_name $driver]" $inversions]
    }
    if {$kind eq "inverter"} {
      incr inversions
    }
    set net [$input getNet]
  }
}

proc source_text {source} {
  lassign $source driver inversions
  expr {$inversions % 2 ? "$driver, inverted" : $driver}
}

# ----------------------------------------------------------------------
# Clock fan-in of a pin
# ----------------------------------------------------------------------
# Returns {port gates inversions stop}. The walk passes buffers,
# inverters and clock gates (through CLK), and stop names the cell it
# could not pass, if any.
proc clock_fanin {iterm} {
  set gates {}
  set inversions 0
  set net [$iterm getNet]
  set seen {}
  while {1} {
    if {$net eq "NULL"} {
      return [list "" $gates $inversions "an unconnected net"]
    }
    if {[dict exists $seen [$net getName]]} {
      return [list "" $gates $inversions "a loop at [display [$net getName]]"]
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list [$bterm getName] $gates $inversions ""]
        }
      }
      return [list "" $gates $inversions "undriven net [display [$net getName]]"]
    }
    set inst [$driver getInst]
    set kind [cell_kind $inst]
    if {$kind eq "gate"} {
      lappend gates $inst
      set input [input_iterm $inst CLK]
    } elseif {$kind in {buffer inverter}} {
      set input [input_iterm $inst ""]
      if {$kind eq "inverter"} {
        incr inversions
      }
    } else {
      set input "NULL"
    }
    if {$input eq "NULL"} {
      return [list "" $gates $inversions "[display [$inst getName]] ([[$inst getMaster] getName])"]
    }
    set net [$input getNet]
  }
}

# ----------------------------------------------------------------------
# Gate of each pin
# ----------------------------------------------------------------------
set checked  0
set failed   {}
set problems {}
set counts   {}
set rows     {}
set macros   {}
foreach inst [$block getInsts] {
  if {[dict exists $macro_pins [[$inst getMaster] getName]]} {
    lappend macros [list [display [$inst getName]] $inst]
  }
}
foreach pair [lsort -dictionary -index 0 $macros] {
  set inst   [lindex $pair 1]
  set master [[$inst getMaster] getName]
  dict incr counts $master
  foreach {clock_pin enable_pin port} [dict get $macro_pins $master] {
    set iterm [$inst findITerm $clock_pin]
    set name  [iterm_name $iterm]
    incr checked
    set faults {}
    set gate_name -
    set se_text   -
    set enable    [signal_source [[$inst findITerm $enable_pin] getNet]]

    lassign [clock_fanin $iterm] reached gates inversions stop
    set start [expr {$reached eq "" ? "the clock" : $reached}]
    if {$stop ne ""} {
      lappend faults [list "wrong clock path" "clock path stops at $stop"]
    } elseif {$reached ne $port} {
      lappend faults [list "wrong clock path" "clock path reaches port $reached, want $port"]
    } elseif {$inversions % 2} {
      lappend faults [list "wrong clock path" "clock inverted on the way from $port ($inversions inverters)"]
    }

    if {[llength $gates] == 0} {
      lappend faults [list "no gate" "no gate between $start and the pin"]
    } elseif {[llength $gates] > 1} {
      set names [lmap gate $gates {display [$gate getName]}]
      lappend faults [list "two gates" "[llength $gates] gates between $start and the pin ([join $names {, }])"]
      set gate_name [join $names ,]
    } else {
      set gate [lindex $gates 0]
      set gate_name [display [$gate getName]]

      # Enable
      set ena [signal_source [[$gate findITerm ENA] getNet]]
      if {[lindex $enable 0] eq "unconnected"} {
        lappend faults [list "wrong enable" "wrong enable, $enable_pin of the macro is unconnected"]
      } elseif {[lindex $ena 0] ne [lindex $enable 0] || [lindex $ena 1] % 2 != [lindex $enable 1] % 2} {
        lappend faults [list "wrong enable" "wrong enable, ENA of $gate_name comes from [source_text $ena],\
          $enable_pin from [source_text $enable]"]
      }

      # Scan enable
      set se [signal_source [[$gate findITerm SE] getNet]]
      set se_text [source_text $se]
      if {[lindex $se 0] ne "port scan_en" || [lindex $se 1] % 2} {
        lappend faults [list "SE not scan_en" "SE not scan_en, SE of $gate_name comes from $se_text"]
      }
    }

    set result [expr {[llength $faults] ? "FAIL" : "pass"}]
    lappend rows [list $name $port $gate_name "$enable_pin [source_text $enable]" $se_text $result]
    if {[llength $faults]} {
      lappend failed $name
      foreach fault $faults {
        lassign $fault kind text
        dict lappend problems $kind $name
        lappend rows [list FAIL "$name: $text"]
      }
    }
  }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
puts ""
puts "Clock gates of [file tail $::env(DB)]"
puts ""
puts [format "%-36s %-8s %-24s %-56s %-16s %s" "macro clock pin" port gate "enable from" "gate SE from" result]
foreach row $rows {
  if {[lindex $row 0] eq "FAIL"} {
    puts "FAIL [lindex $row 1]"
  } else {
    puts [format "%-36s %-8s %-24s %-56s %-16s %s" {*}$row]
  }
}
puts ""
dict for {master count} $macro_count {
  set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
  puts [format "%-20s %3d macros, want %d" $master $found $count]
}
puts [format "%-20s %3d checked, want %d" "macro clock pins" $checked $pin_count]

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
set failures {}
if {$checked != $pin_count} {
  lappend failures "$checked macro clock pins, want $pin_count"
}
if {[llength $failed]} {
  set tally {}
  dict for {kind names} $problems {
    lappend tally "$kind [llength $names]"
  }
  lappend failures "[llength $failed] of $checked macro clock pins fail ([join $tally {, }]; first [lindex $failed 0])"
}
puts ""
if {[llength $failures]} {
  fail [join $failures ", "]
}
puts "PASS clock_gates"
