# ======================================================================
# func.sdc  Functional mode constraints of the trainer
# ======================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
create_clock -name clk_sol -period  1111 [get_ports clk_sol]
create_clock -name clk_rx  -period  1286 [get_ports clk_rx]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

set_clock_uncertainty -setup  33 [get_clocks clk_sol]
set_clock_uncertainty -setup  39 [get_clocks clk_rx]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold    8 [get_clocks {clk_sol clk_rx clk_reg}]

# ----------------------------------------------------------------------
# Scan controls
# ----------------------------------------------------------------------
if {![info exists ::env(SDC_SCAN_FREE)]} {
  # Functional mode holds scan shift and the reset bypass off
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# ----------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late  1.05
set_timing_derate -net_delay  -early 0.95
set_timing_derate -net_delay  -late  1.05

# The regfile macros have only a typical view.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_*]

# ----------------------------------------------------------------------
# clk_rx interface, west and east edges
# ----------------------------------------------------------------------
set rx_outside [at_mean_arrival clk_rx]

set_input_delay  {*}$rx_outside -max 580 [get_ports {rx_data[*] rx_burst}]
set_input_delay  {*}$rx_outside -min   0 [get_ports {rx_data[*] rx_burst}]
set_output_delay {*}$rx_outside -max 515 [get_ports {eq_data[*]}]
set_output_delay {*}$rx_outside -min   0 [get_ports {eq_data[*]}]
set_output_delay {*}$rx_outside -max 640 [get_ports {tap_coef[*] tap_strobe}]
set_output_delay {*}$rx_outside -min   0 [get_ports {tap_coef[*] tap_strobe}]

# ----------------------------------------------------------------------
# clk_reg interface, north edge
# ----------------------------------------------------------------------
set reg_outside [at_mean_arrival clk_reg]

set_input_delay  {*}$reg_outside -max 5000 [get_ports {reg_req reg_wr reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$reg_outside -min    0 [get_ports {reg_req reg_wr reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_outside -max 4500 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -min    0 [get_ports {reg_ack reg_rdata[*]}]

# ----------------------------------------------------------------------
# Scan ports, south edge
# ----------------------------------------------------------------------
# Chains 0 to 5 run on clk_rx, 6 to 22 on clk_sol and 23 on clk_reg.
set sol_outside  [at_mean_arrival clk_sol]
set rx_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set rx_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set sol_scan_in  [get_ports {scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22]}]
set sol_scan_out [get_ports {scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22]}]
set reg_scan_in  [get_ports {scan_in[23]}]
set reg_scan_out [get_ports {scan_out[23]}]

set_input_delay  {*}$sol_outside -max 300 [get_ports scan_en]
set_input_delay  {*}$sol_outside -min   0 [get_ports scan_en]
set_input_delay  {*}$rx_outside  -max 300 $rx_scan_in
set_input_delay  {*}$rx_outside  -min   0 $rx_scan_in
set_input_delay  {*}$sol_outside -max 300 $sol_scan_in
set_input_delay  {*}$sol_outside -min   0 $sol_scan_in
set_input_delay  {*}$reg_outside -max 300 $reg_scan_in
set_input_delay  {*}$reg_outside -min   0 $reg_scan_in
set_output_delay {*}$rx_outside  -max 300 $rx_scan_out
set_output_delay {*}$rx_outside  -min   0 $rx_scan_out
set_output_delay {*}$sol_outside -max 300 $sol_scan_out
set_output_delay {*}$sol_outside -min   0 $sol_scan_out
set_output_delay {*}$reg_outside -max 300 $reg_scan_out
set_output_delay {*}$reg_outside -min   0 $reg_scan_out

if {[info exists ::env(SDC_SCAN_FREE)]} {
  # scan_en and test_mode are static but reach all three domains. Left free in
  # the flow, they get this bound instead of a clocked budget.
  set_max_delay 3000 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
  # No hold check on the static scan controls
  set_false_path -hold -from [get_ports {scan_en test_mode}]
}

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------
# Each reset port reaches its synchronizer and, through the test bypass, the
# whole reset tree of its domain. It is bounded to the shortest clock period.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_sol_n]
# No hold check on the asynchronous reset of clk_sol
set_false_path -hold -from [get_ports rst_sol_n]
# rst_rx_n bounded alike
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_rx_n]
# No hold check on the asynchronous reset of clk_rx
set_false_path -hold -from [get_ports rst_rx_n]
# rst_reg_n bounded alike
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_reg_n]
# No hold check on the asynchronous reset of clk_reg
set_false_path -hold -from [get_ports rst_reg_n]

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------
# Every crossing is a held register qualified by a synchronized level, so its
# data needs only a skew bound: one period of the faster clock of the pair.
# clk_sol to clk_rx: taps and owned
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_sol] -to [get_clocks clk_rx]
# Hold is not checked across asynchronous clocks
set_false_path -hold -from [get_clocks clk_sol] -to [get_clocks clk_rx]
# clk_rx to clk_sol: full and the held loading
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_sol]
# Hold is not checked across asynchronous clocks
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_sol]
# clk_reg to clk_sol: status request
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_sol]
# Hold is not checked across asynchronous clocks
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_sol]
# clk_sol to clk_reg: status snapshot and acknowledge
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_sol] -to [get_clocks clk_reg]
# Hold is not checked across asynchronous clocks
set_false_path -hold -from [get_clocks clk_sol] -to [get_clocks clk_reg]
# clk_reg to clk_rx: configuration and status request
set_max_delay 1286 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_rx]
# Hold is not checked across asynchronous clocks
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_rx]
# clk_rx to clk_reg: ready, configuration acknowledge and status snapshot
set_max_delay 1286 -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_reg]
# Hold is not checked across asynchronous clocks
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_reg]
