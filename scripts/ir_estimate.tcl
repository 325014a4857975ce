# ======================================================================
# ir_estimate.tcl  Static drop of one supply net from M9 pins
# ======================================================================
# Environment: DB (odb), POWER (instances.tsv of a power run), MACRO_MW
# (master and milliwatts added to each of its instances), NET, VOLTS and
# OUT (voltage csv). The net is fed over its block pins, every instance
# draws its power from the table, and layers get the kit's resistance.
# IDEAL may name layers whose resistance is dropped, for a split of the
# drop by layer.

read_db $::env(DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------
# Resistance per square and per cut
# ----------------------------------------------------------------------
# The kit gives per-micron values at minimum width for M1 to M7 and none
# for M8 and M9, which take M7's sheet value.
set ohms_per_um {M1 70.4175 M2 46.2311 M3 36.3251 M4 20.3083 M5 19.3005 M6 11.8619 M7 12.5311}
dict for {layer ohms} $ohms_per_um {
  set tech_layer [$tech findLayer $layer]
  $tech_layer setResistance [expr {$ohms * [$tech_layer getWidth] / double([$tech getDbUnitsPerMicron])}]
}
set sheet_m7 [[$tech findLayer M7] getResistance]
foreach layer {M8 M9 Pad} { [$tech findLayer $layer] setResistance $sheet_m7 }
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $cut] setResistance $ohms
}
foreach layer [expr {[info exists ::env(IDEAL)] ? $::env(IDEAL) : {}}] {
  set tech_layer [$tech findLayer $layer]
  $tech_layer setResistance [expr {[$tech_layer getResistance] * 1e-6}]
}

# ----------------------------------------------------------------------
# Supply voltages
# ----------------------------------------------------------------------
foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER  { set_pdnsim_net_voltage -net [$net getName] -voltage $::env(VOLTS) }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}

# ----------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------
set table [open $::env(POWER)]
gets $table
set watts [dict create]
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  dict set watts [lindex $fields 0] [lindex $fields end]
}
close $table

# The power table holds the macros' Liberty power only.
set macro_mw [expr {[info exists ::env(MACRO_MW)] ? $::env(MACRO_MW) : {}}]

set matched 0
set total   0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $watts $name]} continue
  set power [dict get $watts $name]
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set power [expr {$power + [dict get $macro_mw $master] * 1e-3}]
  }
  psm::set_inst_power $inst [sta::cmd_scene] $power
  incr matched
  set total [expr {$total + $power}]
}
puts [format "power table: %d of %d rows matched, %.2f mW" $matched [dict size $watts] [expr {$total * 1e3}]]

# ----------------------------------------------------------------------
# Solve
# ----------------------------------------------------------------------
analyze_power_grid -net $::env(NET) -voltage_file $::env(OUT)
