// ======================================================================
// vnle_trainer.sv  Volterra equalizer trainer, top level
// ======================================================================

module vnle_trainer #(
  parameter int LANES = 24
) (
  input  logic         clk_sol,
  input  logic         rst_sol_n,
  input  logic         clk_rx,
  input  logic         rst_rx_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,

  input  logic [383:0] rx_data,
  input  logic         rx_burst,
  output logic [383:0] eq_data,
  output logic [215:0] tap_coef,
  output logic         tap_strobe,

  input  logic         reg_req,
  input  logic         reg_wr,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  localparam int GROUPS = (LANES + 5) / 6;

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------
  logic sol_rst_n;
  logic rx_rst_n;
  logic reg_rst_n;

  vnle_reset_sync u_rst_sol (
    .clk        (clk_sol),
    .rst_port_n (rst_sol_n),
    .test_mode  (test_mode),
    .rst_n      (sol_rst_n)
  );

  vnle_reset_sync u_rst_rx (
    .clk        (clk_rx),
    .rst_port_n (rst_rx_n),
    .test_mode  (test_mode),
    .rst_n      (rx_rst_n)
  );

  vnle_reset_sync u_rst_reg (
    .clk        (clk_reg),
    .rst_port_n (rst_reg_n),
    .test_mode  (test_mode),
    .rst_n      (reg_rst_n)
  );

  // ----------------------------------------------------------------------
  // Crossing signals
  // ----------------------------------------------------------------------
  logic         rx_ready;
  logic         cfg_req;
  logic [44:0]  cfg_data;
  logic         cfg_ack;
  logic         rx_snap_req;
  logic         rx_snap_ack;
  logic [34:0]  rx_snap_data;
  logic         sol_snap_req;
  logic         sol_snap_ack;
  logic [32:0]  sol_snap_data;
  logic         full;
  logic         owned;
  logic [21:0]  loading_held;

  // ----------------------------------------------------------------------
  // Register port
  // ----------------------------------------------------------------------
  vnle_regs u_regs (
    .clk           (clk_reg),
    .rst_n         (reg_rst_n),
    .reg_req       (reg_req),
    .reg_wr        (reg_wr),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .rx_ready      (rx_ready),
    .cfg_req       (cfg_req),
    .cfg_data      (cfg_data),
    .cfg_ack       (cfg_ack),
    .rx_snap_req   (rx_snap_req),
    .rx_snap_ack   (rx_snap_ack),
    .rx_snap_data  (rx_snap_data),
    .sol_snap_req  (sol_snap_req),
    .sol_snap_ack  (sol_snap_ack),
    .sol_snap_data (sol_snap_data)
  );

  // ----------------------------------------------------------------------
  // Capture and history
  // ----------------------------------------------------------------------
  logic [1:0]   hist_wen;
  logic [6:0]   hist_waddr;
  logic [63:0]  hist_wdata;
  logic [1:0]   hist_ren;
  logic [6:0]   hist_raddr;
  logic [63:0]  hist_rdata0;
  logic [63:0]  hist_rdata1;

  vnle_capture u_capture (
    .clk          (clk_rx),
    .rst_n        (rx_rst_n),
    .rx_data      (rx_data),
    .rx_burst     (rx_burst),
    .eq_data      (eq_data),
    .rx_ready     (rx_ready),
    .cfg_req      (cfg_req),
    .cfg_data     (cfg_data),
    .cfg_ack      (cfg_ack),
    .hist_wen     (hist_wen),
    .hist_waddr   (hist_waddr),
    .hist_wdata   (hist_wdata),
    .full         (full),
    .owned        (owned),
    .loading_held (loading_held),
    .snap_req     (rx_snap_req),
    .snap_ack     (rx_snap_ack),
    .snap_data    (rx_snap_data)
  );

  vnle_history_ram u_history_ram0 (
    .wclk  (clk_rx),
    .scan_en (scan_en),
    .wen   (hist_wen[0]),
    .waddr (hist_waddr),
    .wdata (hist_wdata),
    .rclk  (clk_sol),
    .ren   (hist_ren[0]),
    .raddr (hist_raddr),
    .rdata (hist_rdata0)
  );

  vnle_history_ram u_history_ram1 (
    .wclk  (clk_rx),
    .scan_en (scan_en),
    .wen   (hist_wen[1]),
    .waddr (hist_waddr),
    .wdata (hist_wdata),
    .rclk  (clk_sol),
    .ren   (hist_ren[1]),
    .raddr (hist_raddr),
    .rdata (hist_rdata1)
  );

  // ----------------------------------------------------------------------
  // Regressor and broadcast
  // ----------------------------------------------------------------------
  logic                   rd_valid;
  logic                   rd_first;
  logic                   rd_last;
  logic [7:0]             rd_index;
  logic [GROUPS*144-1:0]  group_terms;
  logic [GROUPS-1:0]      group_ref;
  logic [GROUPS-1:0]      group_valid;
  logic [GROUPS-1:0]      group_first;
  logic [GROUPS-1:0]      group_last;

  vnle_regressor #(
    .GROUPS (GROUPS)
  ) u_regressor (
    .clk         (clk_sol),
    .rst_n       (sol_rst_n),
    .rd_valid    (rd_valid),
    .rd_first    (rd_first),
    .rd_last     (rd_last),
    .rd_index    (rd_index),
    .hist_ren    (hist_ren),
    .hist_raddr  (hist_raddr),
    .hist_rdata0 (hist_rdata0),
    .hist_rdata1 (hist_rdata1),
    .group_terms (group_terms),
    .group_ref   (group_ref),
    .group_valid (group_valid),
    .group_first (group_first),
    .group_last  (group_last)
  );

  // ----------------------------------------------------------------------
  // Lanes, each behind its own clock gate
  // ----------------------------------------------------------------------
  logic [LANES*5-1:0]   lane_sel_a;
  logic [LANES*5-1:0]   lane_sel_b;
  logic [LANES*24-1:0]  lane_result;
  logic                 lane_enable;
  logic                 lane_gate_enable;

  assign lane_gate_enable = lane_enable | ~sol_rst_n;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_clk;

    vnle_clock_gate u_gate (
      .clk     (clk_sol),
      .enable  (lane_gate_enable),
      .scan_en (scan_en),
      .gclk    (lane_clk)
    );

    vnle_lane u_lane (
      .clk     (lane_clk),
      .rst_n   (sol_rst_n),
      .terms   (group_terms[(lane/6)*144 +: 144]),
      .ref_bit (group_ref[lane/6]),
      .valid   (group_valid[lane/6]),
      .first   (group_first[lane/6]),
      .last    (group_last[lane/6]),
      .sel_a   (lane_sel_a[lane*5 +: 5]),
      .sel_b   (lane_sel_b[lane*5 +: 5]),
      .result  (lane_result[lane*24 +: 24])
    );
  end

  // ----------------------------------------------------------------------
  // Pass control and banks
  // ----------------------------------------------------------------------
  logic [7:0]    bank_ren;
  logic [39:0]   bank_raddr;
  logic [367:0]  bank_rdata;
  logic [7:0]    bank_wen;
  logic [39:0]   bank_waddr;
  logic [367:0]  bank_wdata;
  logic [7:0]    solver_wen;
  logic [39:0]   solver_waddr;
  logic [367:0]  solver_wdata;
  logic          solver_start;
  logic [21:0]   solver_loading;
  logic          solver_enable;
  logic          solver_busy;
  logic          solver_done;
  logic          solver_singular;
  logic [215:0]  solver_taps;

  vnle_pass_ctrl #(
    .LANES (LANES)
  ) u_pass_ctrl (
    .clk             (clk_sol),
    .rst_n           (sol_rst_n),
    .full            (full),
    .loading_held    (loading_held),
    .owned           (owned),
    .rd_valid        (rd_valid),
    .rd_first        (rd_first),
    .rd_last         (rd_last),
    .rd_index        (rd_index),
    .lane_sel_a      (lane_sel_a),
    .lane_sel_b      (lane_sel_b),
    .lane_result     (lane_result),
    .lane_enable     (lane_enable),
    .bank_wen        (bank_wen),
    .bank_waddr      (bank_waddr),
    .bank_wdata      (bank_wdata),
    .solver_wen      (solver_wen),
    .solver_waddr    (solver_waddr),
    .solver_wdata    (solver_wdata),
    .solver_start    (solver_start),
    .solver_loading  (solver_loading),
    .solver_enable   (solver_enable),
    .solver_busy     (solver_busy),
    .solver_done     (solver_done),
    .solver_singular (solver_singular),
    .snap_req        (sol_snap_req),
    .snap_ack        (sol_snap_ack),
    .snap_data       (sol_snap_data)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    vnle_bank_ram u_bank_ram (
      .wclk  (clk_sol),
      .scan_en (scan_en),
      .wen   (bank_wen[bank]),
      .waddr (bank_waddr[bank*5 +: 5]),
      .wdata (bank_wdata[bank*46 +: 46]),
      .rclk  (clk_sol),
      .ren   (bank_ren[bank]),
      .raddr (bank_raddr[bank*5 +: 5]),
      .rdata (bank_rdata[bank*46 +: 46])
    );
  end

  // ----------------------------------------------------------------------
  // Solver behind its clock gate
  // ----------------------------------------------------------------------
  logic solver_clk;
  logic solver_gate_enable;

  assign solver_gate_enable = solver_enable | ~sol_rst_n;

  vnle_clock_gate u_solver_gate (
    .clk     (clk_sol),
    .enable  (solver_gate_enable),
    .scan_en (scan_en),
    .gclk    (solver_clk)
  );

  vnle_solver u_solver (
    .clk        (solver_clk),
    .rst_n      (sol_rst_n),
    .start      (solver_start),
    .loading    (solver_loading),
    .busy       (solver_busy),
    .done       (solver_done),
    .singular   (solver_singular),
    .taps       (solver_taps),
    .bank_ren   (bank_ren),
    .bank_raddr (bank_raddr),
    .bank_rdata (bank_rdata),
    .bank_wen   (solver_wen),
    .bank_waddr (solver_waddr),
    .bank_wdata (solver_wdata)
  );

  // ----------------------------------------------------------------------
  // Tap port
  // ----------------------------------------------------------------------
  vnle_tap_port u_tap_port (
    .clk_sol    (clk_sol),
    .rst_sol_n  (sol_rst_n),
    .done       (solver_done),
    .singular   (solver_singular),
    .taps       (solver_taps),
    .clk_rx     (clk_rx),
    .rst_rx_n   (rx_rst_n),
    .tap_coef   (tap_coef),
    .tap_strobe (tap_strobe)
  );

  // Scan chains are stitched in the flow, which replaces these drivers.
  assign scan_out = '0;

endmodule
