id,sinks,clock,reason,plan_ps,measured_ps,corner,mode,pass
K1,"u_history_ram0.u_macro/wclk",clk_rx,history write hold,-40,-36.7,slow,shift,yes
K1,"u_history_ram1.u_macro/wclk",clk_rx,history write hold,-40,-35.8,slow,shift,yes
K2,"u_history_ram0.u_macro/rclk",clk_sol,history read data setup,-50,-55.7,slow,shift,yes
K2,"u_history_ram1.u_macro/rclk",clk_sol,history read data setup,-50,-54.3,slow,shift,yes
K3,"g_bank[0].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-56.0,slow,shift,yes
K3,"g_bank[1].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-58.3,slow,shift,yes
K3,"g_bank[2].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-56.4,slow,shift,yes
K3,"g_bank[3].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-56.5,slow,shift,yes
K3,"g_bank[4].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-49.1,slow,shift,yes
K3,"g_bank[5].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-53.6,slow,shift,yes
K3,"g_bank[6].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-55.0,slow,shift,yes
K3,"g_bank[7].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-57.7,slow,shift,yes
K4,"g_bank[0].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-43.5,slow,shift,yes
K4,"g_bank[1].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-42.7,slow,shift,yes
K4,"g_bank[2].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-41.7,slow,shift,yes
K4,"g_bank[3].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-44.7,slow,shift,yes
K4,"g_bank[4].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-45.0,slow,shift,yes
K4,"g_bank[5].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-44.9,slow,shift,yes
K4,"g_bank[6].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-45.4,slow,shift,yes
K4,"g_bank[7].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-43.2,slow,shift,yes
K5,"u_solver.g_lane[*].u_mac.product[*] (184)",clk_sol,product to write word setup,-20,-14.2,slow,shift,yes
