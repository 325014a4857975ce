id,sinks,clock,reason,plan_ps,measured_ps,corner,mode,pass
K1,"u_history_ram0.u_macro/wclk",clk_rx,history write hold,-40,-46.3,fast,shift,yes
K1,"u_history_ram1.u_macro/wclk",clk_rx,history write hold,-40,-43.9,fast,shift,yes
K2,"u_history_ram0.u_macro/rclk",clk_sol,history read data setup,-50,-44.9,fast,shift,yes
K2,"u_history_ram1.u_macro/rclk",clk_sol,history read data setup,-50,-42.9,fast,shift,yes
K3,"g_bank[0].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-45.2,fast,shift,yes
K3,"g_bank[1].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-42.7,fast,shift,yes
K3,"g_bank[2].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-41.5,fast,shift,yes
K3,"g_bank[3].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-43.0,fast,shift,yes
K3,"g_bank[4].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-43.5,fast,shift,yes
K3,"g_bank[5].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-46.5,fast,shift,yes
K3,"g_bank[6].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-43.9,fast,shift,yes
K3,"g_bank[7].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-49.4,fast,shift,yes
K4,"g_bank[0].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-36.7,fast,shift,yes
K4,"g_bank[1].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-37.5,fast,shift,yes
K4,"g_bank[2].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-36.0,fast,shift,yes
K4,"g_bank[3].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-33.6,fast,shift,yes
K4,"g_bank[4].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-36.4,fast,shift,yes
K4,"g_bank[5].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-38.0,fast,shift,yes
K4,"g_bank[6].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-34.8,fast,shift,yes
K4,"g_bank[7].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-41.9,fast,shift,yes
K5,"u_solver.g_lane[*].u_mac.product[*] (184)",clk_sol,product to write word setup,-20,-19.1,fast,shift,yes
