# ======================================================================
# offset_plan.tcl  Planned clock offsets of the macro pins and K5
# ======================================================================
# Offsets count from the mean arrival at the domain's flip-flops outside
# K5, in ps. The timing reason of each value is given in the
# specification, section "Scheduled Clock Skew". Sourced by
# clock_tree.tcl, which builds the branches, and by offset_trim.tcl,
# which trims them on the routed block's extracted parasitics.
set offset_plan {
  K1 fakeregfile_128x64 wclk clk_rx  -40
  K2 fakeregfile_128x64 rclk clk_sol -50
  K3 fakeregfile_32x46  rclk clk_sol -50
  K4 fakeregfile_32x46  wclk clk_sol -40
  K5 product            CLK  clk_sol -20
}
set ::product_pattern {^u_solver\.g_lane\\?\[\d+\\?\]\.u_mac\.product\\?\[}

# The specification's tolerance at every corner
set offset_tolerance 15.0
