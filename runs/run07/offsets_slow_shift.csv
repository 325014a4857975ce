id,sinks,clock,reason,plan_ps,measured_ps,corner,mode,pass
K1,"u_history_ram0.u_macro/wclk",clk_rx,history write hold,-40,-21.4,slow,shift,no
K1,"u_history_ram1.u_macro/wclk",clk_rx,history write hold,-40,-21.8,slow,shift,no
K2,"u_history_ram0.u_macro/rclk",clk_sol,history read data setup,-50,-60.7,slow,shift,yes
K2,"u_history_ram1.u_macro/rclk",clk_sol,history read data setup,-50,-59.4,slow,shift,yes
K3,"g_bank[0].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-63.0,slow,shift,yes
K3,"g_bank[1].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-60.7,slow,shift,yes
K3,"g_bank[2].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-61.6,slow,shift,yes
K3,"g_bank[3].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-55.9,slow,shift,yes
K3,"g_bank[4].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-53.9,slow,shift,yes
K3,"g_bank[5].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-56.5,slow,shift,yes
K3,"g_bank[6].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-58.7,slow,shift,yes
K3,"g_bank[7].u_bank_ram.u_macro/rclk",clk_sol,bank read address and enable hold,-50,-68.7,slow,shift,no
K4,"g_bank[0].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-40.0,slow,shift,yes
K4,"g_bank[1].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-45.5,slow,shift,yes
K4,"g_bank[2].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-46.9,slow,shift,yes
K4,"g_bank[3].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-47.6,slow,shift,yes
K4,"g_bank[4].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-47.5,slow,shift,yes
K4,"g_bank[5].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-44.2,slow,shift,yes
K4,"g_bank[6].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-49.5,slow,shift,yes
K4,"g_bank[7].u_bank_ram.u_macro/wclk",clk_sol,bank write hold,-40,-48.0,slow,shift,yes
K5,"u_solver.g_lane[*].u_mac.product[*] (184)",clk_sol,product to write word setup,-20,-17.6,slow,shift,yes
