# ======================================================================
# sta.tcl  Register-to-register timing of one synthesized unit
# ======================================================================

foreach lib $::env(UNIT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(UNIT_OUT).speed.v
link_design $::env(UNIT_TOP)

# clk_sol at the SS corner, wires not modelled
create_clock -name clk_sol -period 1111 [get_ports clk]
set_clock_uncertainty 33 [get_clocks clk_sol]

# Inputs come from registers or the macros' early read clock
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 150 -clock clk_sol $inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R $inputs
set_output_delay 0 -clock clk_sol [all_outputs]
set_load 4 [all_outputs]

report_checks -path_delay max -format full -digits 1
report_worst_slack -max -digits 1
