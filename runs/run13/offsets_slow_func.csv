id,sinks,clock,reason,plan_ps,measured_ps,corner,mode,pass,mean_ps,latest_ps
K1,"u_history_ram0.u_macro/wclk",clk_rx,history write hold,-40,-37.9,slow,func,yes,,
K1,"u_history_ram1.u_macro/wclk",clk_rx,history write hold,-40,-36.8,slow,func,yes,,
K2,"u_history_ram0.u_macro/rclk",clk_sol,history read data setup,-50,-57.6,slow,func,yes,,
K2,"u_history_ram1.u_macro/rclk",clk_sol,history read data setup,-50,-49.5,slow,func,yes,,
K3,"g_bank[0].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-55.8,slow,func,yes,,
K3,"g_bank[1].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-57.0,slow,func,yes,,
K3,"g_bank[2].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-55.1,slow,func,yes,,
K3,"g_bank[3].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-53.2,slow,func,yes,,
K3,"g_bank[4].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-44.2,slow,func,yes,,
K3,"g_bank[5].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-45.6,slow,func,yes,,
K3,"g_bank[6].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-44.7,slow,func,yes,,
K3,"g_bank[7].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-43.3,slow,func,yes,,
K4,"g_bank[0].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-41.5,slow,func,yes,,
K4,"g_bank[1].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-44.3,slow,func,yes,,
K4,"g_bank[2].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-43.2,slow,func,yes,,
K4,"g_bank[3].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-45.7,slow,func,yes,,
K4,"g_bank[4].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-44.8,slow,func,yes,,
K4,"g_bank[5].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-47.6,slow,func,yes,,
K4,"g_bank[6].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-31.7,slow,func,yes,,
K4,"g_bank[7].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-33.3,slow,func,yes,,
K5,"u_solver.g_lane[*].u_mac.product[*] (184)",clk_sol,product to write word setup,-20,-16.1,slow,func,yes,,
insertion,"flip-flops (7195)",clk_sol,insertion delay,,,slow,func,yes,326.0,349.8
insertion,"flip-flops (2514)",clk_rx,insertion delay,,,slow,func,yes,176.9,191.0
insertion,"flip-flops (206)",clk_reg,insertion delay,,,slow,func,yes,74.5,78.0
