# ======================================================================
# pdn.tcl  Power grid from followpins to the M9 block pins
# ======================================================================

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------
# Each layer pair from M5 up meets at straps on both layers, so no via
# stack leaves a pad on a layer between them. The M7 straps lie centred
# under the M9 straps of their net, so the M7, M8 and M9 crossings stack
# on one spot.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# The M7, M8 and M9 patterns are centred on the core, so that the outer
# straps keep equal margins of at least 0.55 um from the core edges. A
# fixed offset leaves one side's outer strap hanging over the core edge on
# some core sizes, and the M9 pins lopsided.
proc centred_offset {length} {
  set pitch  2.7
  set width  1.6
  set margin 0.55
  set steps [expr {floor(($length - $width - 2 * $margin) / $pitch)}]
  expr {($length - $steps * $pitch) / 2}
}

set micron   [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set core     [[ord::get_db_block] getCoreArea]
set offset_x [format %.3f [centred_offset [expr {[$core dx] / $micron}]]]
set offset_y [format %.3f [centred_offset [expr {[$core dy] / $micron}]]]

add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0     -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0     -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.120 -pitch 5.40 -offset 0.300 -spacing 0.072
add_pdn_stripe  -grid core -layer M6 -width 0.288 -pitch 5.40 -offset 0.513 -spacing 0.096
add_pdn_stripe  -grid core -layer M7 -width 0.288 -pitch 10.8 -offset $offset_x -spacing 2.412
add_pdn_stripe  -grid core -layer M8 -width 1.600 -pitch 5.40 -offset $offset_y -spacing 1.100
add_pdn_stripe  -grid core -layer M9 -width 1.600 -pitch 5.40 -offset $offset_x -spacing 1.100

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches widened for the V6, V7 and V8 spacing rules, which the
# default arrays break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------
# The regfile rails run on M4 across the macro. Straps of M5, M6 and M7 over
# each macro take them up to the core M8 straps, since the core M5 and M6
# straps stop at the macro halo and the core M7 pitch misses some columns.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]

define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] -halo $macro_halo -voltage_domains CORE

add_pdn_stripe  -grid macros -layer M5 -width 0.120 -pitch 2.16 -offset 0.500 -spacing 0.072
add_pdn_stripe  -grid macros -layer M6 -width 0.288 -pitch 2.16 -offset 0.500 -spacing 0.096
add_pdn_stripe  -grid macros -layer M7 -width 0.544 -pitch 2.70 -offset 0.800 -spacing 0.800

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid macros -layers {M7 M8} -cut_pitch {0.078 0.078}
