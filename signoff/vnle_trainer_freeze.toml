# ======================================================================
# vnle_trainer_freeze.toml  Sign-off of the tap freeze ECO
# ======================================================================

include = "signoff/vnle_trainer_freeze.limits.toml"
name    = "vnle_trainer_freeze"
design  = "eco/design.json"

[files]
synth = "build/flow/results/asap7/vnle_trainer/freeze/1_2_yosys.v"
odb   = "build/flow/results/asap7/vnle_trainer/freeze/6_final.odb"
gds   = "build/flow/results/asap7/vnle_trainer/freeze/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------
# Macros, with the project's own behavioural models
# ----------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

# ----------------------------------------------------------------------
# Scan, added by the flow
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement; scan_en and test_mode are 0 in functional mode"

# ----------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------
# Handshake levels, each into a two-flop vnle_sync in the receiving unit
[[crossing]]
scheme = "synchroniser"
from   = ["u_capture.full", "u_pass_ctrl.owned"]
reason = "full and owned pass the history macros between clk_rx and clk_sol, and only the owning side writes or reads them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap_port.tap_req", "u_tap_port.tap_ack"]
reason = "four-phase handshake of the tap transfer from clk_sol to clk_rx"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.cfg_req", "u_capture.cfg_ack", "u_capture.rx_ready"]
reason = "configuration load handshake between clk_reg and clk_rx, with rx_ready low in clk_rx reset and its rise asking for a new load"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.rx_snap_req", "u_capture.snap_ack", "u_regs.sol_snap_req", "u_pass_ctrl.snap_ack"]
reason = "status snapshot handshakes of clk_reg with clk_rx and with clk_sol"

# Held registers, loaded only while both levels of their handshake are low
[[crossing]]
scheme = "qualified"
from   = ["u_tap_port.hold"]
to     = ["u_tap_port.tap_coef"]
reason = "216 tap bits held in clk_sol, loaded into tap_coef when the synchronized tap_req is high and tap_ack is low"

[[crossing]]
scheme = "qualified"
from   = ["u_capture.loading_held"]
to     = ["u_pass_ctrl.solver_loading"]
reason = "loading is latched at the burst strobe and travels with full, so clk_sol reads it when it raises owned on the synchronized full"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.cfg_data"]
to     = ["u_capture.cfg_stride", "u_capture.cfg_phase", "u_capture.cfg_seed", "u_capture.cfg_loading",
          "u_capture.cfg_freeze"]
reason = "configuration shadow held in clk_reg, loaded into the clk_rx working copy when the synchronized cfg_req is high and cfg_ack is low"

[[crossing]]
scheme = "qualified"
from   = ["u_capture.snap_data", "u_pass_ctrl.snap_data"]
reason = "status snapshots held in clk_rx and clk_sol, copied by clk_reg on the rise of each synchronized acknowledge"

# Port resets, each into its own vnle_reset_sync
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_sol_n"]
to     = ["u_rst_sol.meta", "u_rst_sol.released"]
reason = "asynchronous port reset of clk_sol, asserted at once and released through two stages"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_rx_n"]
to     = ["u_rst_rx.meta", "u_rst_rx.released"]
reason = "asynchronous port reset of clk_rx, asserted at once and released through two stages"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_reg_n"]
to     = ["u_rst_reg.meta", "u_rst_reg.released"]
reason = "asynchronous port reset of clk_reg, asserted at once and released through two stages"

# Port resets in shift mode
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_sol_n", "rst_rx_n", "rst_reg_n"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every domain reset directly and holds it inactive while the chains shift"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["reg_rdata[22]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]",
          "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "the widest register (LOADING) has 22 bits, so read data bits 31 to 22 are always 0"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]",
          "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest register (LOADING) has 22 bits, so write data bits 31 to 22 are ignored"

# ----------------------------------------------------------------------
# Frozen layout of release 1.2
# ----------------------------------------------------------------------
# Everything but the netlist is kept. The ECO adds cells and rewires
# pins, its four flip-flops are new clock sinks, and the counter-wrap
# mend removes the cells of the two non-zero terms.
[frozen]
start  = "build/flow/results/asap7/vnle_trainer/eco/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.freeze$_SDFFE_PN0P_", "u_regs.cfg_data[45]$_DFFE_PP_", "u_capture.cfg_freeze$_DFFE_PP_",
          "u_pass_ctrl.first_pending$_SDFFE_PN1P_", "u_pass_ctrl.snap_data[33]$_DFFE_PP_",
          "_150341_", "_150342_", "_150343_", "_150344_", "_150345_", "_150346_",
          "_150374_", "_150375_", "_150376_", "_150377_", "_150378_"]
reason = "the flip-flops of the freeze bit, first_pending and snapshot bit 33 are new sinks of the clk_reg, clk_rx and clk_sol register trees, and the eleven cells of the non-zero terms of the DROPPED and SINGULAR compares are removed"

# ----------------------------------------------------------------------
# Size of the ECO
# ----------------------------------------------------------------------
# The freeze patch maps to 15 cells and the counter-wrap mend to 8. Hold
# repair may add a buffer on each of the five new scan hops and up to ten
# on the edited function nets, and slew repair up to three on the net of
# snapshot bit 33 into the register block.
[[goal]]
figure = "cells_added"
max    = 41

# The ECO on run 14's build of release 1.2 rewired 88 nets, and the
# detailed router took up 20 neighbours, 108 in all. The bound leaves
# about 40% more for the router's choice of neighbours.
[[goal]]
figure = "nets_rerouted"
max    = 150
