# ======================================================================
# clock_prepare.tcl  Clock wire model and macro pins before CTS
# ======================================================================

# Clock wiring is routed on M5 and M6, so the tree is sized with M5's
# resistance rather than the platform's 51 ohm/um average.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------
# The tree builder would put the regfile clock pins on a macro tree of
# their own, balanced apart from the registers. They are taken off here
# and hung on the register tree at their scheduled offsets after CTS
# (clock_tree.tcl). A pin behind its clock gate keeps the gate, whose
# clock input is taken off instead, so that the gate becomes part of the
# pin's offset branch rather than a tree of its own.
set ::macro_clock_pins {}
set gated 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || ![sta::is_clock $pin]} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      [[$driver getInst] findITerm CLK] disconnect
      incr gated
    } else {
      $iterm disconnect
    }
  }
}
puts "clock_prepare: [llength $::macro_clock_pins] macro clock pins taken off the tree, $gated of them with their gate"
if {[llength $::macro_clock_pins] != 20} {
  error "clock_prepare: expected 20 macro clock pins, found [llength $::macro_clock_pins]"
}
