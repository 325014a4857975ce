id,sinks,clock,reason,plan_ps,measured_ps,corner,mode,pass,mean_ps,latest_ps
K1,"u_history_ram0.u_macro/wclk",clk_rx,history write hold,-40,-44.1,fast,func,yes,,
K1,"u_history_ram1.u_macro/wclk",clk_rx,history write hold,-40,-43.8,fast,func,yes,,
K2,"u_history_ram0.u_macro/rclk",clk_sol,history read data setup,-50,-45.1,fast,func,yes,,
K2,"u_history_ram1.u_macro/rclk",clk_sol,history read data setup,-50,-47.3,fast,func,yes,,
K3,"g_bank[0].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-45.2,fast,func,yes,,
K3,"g_bank[1].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-45.7,fast,func,yes,,
K3,"g_bank[2].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-46.4,fast,func,yes,,
K3,"g_bank[3].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-47.3,fast,func,yes,,
K3,"g_bank[4].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-52.1,fast,func,yes,,
K3,"g_bank[5].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-48.5,fast,func,yes,,
K3,"g_bank[6].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-52.9,fast,func,yes,,
K3,"g_bank[7].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-51.3,fast,func,yes,,
K4,"g_bank[0].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-49.0,fast,func,yes,,
K4,"g_bank[1].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-37.3,fast,func,yes,,
K4,"g_bank[2].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-37.4,fast,func,yes,,
K4,"g_bank[3].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-37.0,fast,func,yes,,
K4,"g_bank[4].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-36.9,fast,func,yes,,
K4,"g_bank[5].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-33.6,fast,func,yes,,
K4,"g_bank[6].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-44.2,fast,func,yes,,
K4,"g_bank[7].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-39.0,fast,func,yes,,
K5,"u_solver.g_lane[*].u_mac.product[*] (184)",clk_sol,product to write word setup,-20,-16.6,fast,func,yes,,
insertion,"flip-flops (7195)",clk_sol,insertion delay,,,fast,func,yes,215.3,233.2
insertion,"flip-flops (2514)",clk_rx,insertion delay,,,fast,func,yes,118.5,132.6
insertion,"flip-flops (206)",clk_reg,insertion delay,,,fast,func,yes,48.5,52.0
