# ======================================================================
# eco_objects.tcl  Boxes of the freeze ECO's cells and wires
# ======================================================================

foreach name {DB OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL eco_objects: environment variable $name is not set"
    exit 1
  }
}
read_db $::env(DB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

# The ECO's cells by name: its gates, the three flip-flops of the freeze
# bit and the two of the counter-wrap mend under their register names
set pattern {^(freeze_|wrap_|u_regs\.freeze\$|u_regs\.cfg_data\\\[45\\\]\$|u_capture\.cfg_freeze\$|u_pass_ctrl\.first_pending\$|u_pass_ctrl\.snap_data\\\[33\\\]\$)}
set cells {}
foreach inst [$block getInsts] {
  if {[regexp $pattern [$inst getName]]} {
    lappend cells $inst
  }
}
if {[llength $cells] == 0} {
  puts "FAIL eco_objects: no cell of the freeze ECO in $::env(DB)"
  exit 1
}

set file [open $::env(OUT) w]
set nets [dict create]
foreach inst $cells {
  set box [$inst getBBox]
  puts $file [format "cell %.3f %.3f %.3f %.3f %s" [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
                [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}] [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}

# Wire segments and vias of every net that reaches one of the cells
set paths [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set count 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set rect [$shape cget -shape]
      set layer [$shape cget -layer]
      if {$layer eq "NULL"} {
        continue
      }
      puts $file [format "wire %s %.3f %.3f %.3f %.3f %s" [$layer getName] [expr {[$rect xMin] / $scale}] \
                    [expr {[$rect yMin] / $scale}] [expr {[$rect xMax] / $scale}] [expr {[$rect yMax] / $scale}] $name]
      incr count
    }
  }
}
close $file
puts "eco_objects: [llength $cells] cells, [dict size $nets] nets, $count wire shapes"
