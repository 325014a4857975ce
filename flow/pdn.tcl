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
# The M8 straps lie between the M6 pairs, so the M5 to M8 via stacks cross
# M6 clear of the other net.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch  0.54 -offset 0     -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch  0.54 -offset 0     -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.120 -pitch  5.40 -offset 0.300 -spacing 0.072
add_pdn_stripe  -grid core -layer M6 -width 0.288 -pitch  5.40 -offset 0.513 -spacing 0.096
add_pdn_stripe  -grid core -layer M8 -width 1.600 -pitch 10.80 -offset 2.200 -spacing 3.800
add_pdn_stripe  -grid core -layer M9 -width 1.600 -pitch 10.80 -offset 2.200 -spacing 3.800

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches widened for the V6 and V8 spacing rules, which the default
# arrays break.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------
# The regfile rails run on M4 under the core M5 straps.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]

define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] -halo $macro_halo -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}
