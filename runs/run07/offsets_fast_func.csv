id,sinks,clock,reason,plan_ps,measured_ps,corner,mode,pass
K1,"u_history_ram0.u_macro/wclk",clk_rx,history write hold,-40,-34.1,fast,func,yes
K1,"u_history_ram1.u_macro/wclk",clk_rx,history write hold,-40,-33.3,fast,func,yes
K2,"u_history_ram0.u_macro/rclk",clk_sol,history read data setup,-50,-45.4,fast,func,yes
K2,"u_history_ram1.u_macro/rclk",clk_sol,history read data setup,-50,-43.1,fast,func,yes
K3,"g_bank[0].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-44.1,fast,func,yes
K3,"g_bank[1].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-42.8,fast,func,yes
K3,"g_bank[2].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-44.4,fast,func,yes
K3,"g_bank[3].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-43.3,fast,func,yes
K3,"g_bank[4].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-39.6,fast,func,yes
K3,"g_bank[5].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-41.9,fast,func,yes
K3,"g_bank[6].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-44.6,fast,func,yes
K3,"g_bank[7].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-45.8,fast,func,yes
K4,"g_bank[0].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-31.2,fast,func,yes
K4,"g_bank[1].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-30.1,fast,func,yes
K4,"g_bank[2].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-34.9,fast,func,yes
K4,"g_bank[3].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-32.0,fast,func,yes
K4,"g_bank[4].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-33.5,fast,func,yes
K4,"g_bank[5].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-34.1,fast,func,yes
K4,"g_bank[6].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-34.8,fast,func,yes
K4,"g_bank[7].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-37.8,fast,func,yes
K5,"u_solver.g_lane[*].u_mac.product[*] (184)",clk_sol,product to write word setup,-20,-19.6,fast,func,yes
