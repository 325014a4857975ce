# ======================================================================
# netlist_bad.tcl  Hand-off constraints with clocks lost
# ======================================================================

# Clocks left ideal, as if the SDC had lost set_propagated_clock
unset_propagated_clock [all_clocks]

# clk_reg stopped at its port, so its registers have no clock
set_case_analysis 0 [get_ports clk_reg]

puts "Damaged: clocks ideal, clk_reg held at 0"
