// ======================================================================
// xprop_tb.sv  Four-state check of control outputs after reset
// ======================================================================

`timescale 1ns/1ps

module xprop_tb;

  logic         clk_sol = 1'b0;
  logic         clk_rx  = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_sol_n = 1'b0;
  logic         rst_rx_n  = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic [383:0] rx_data   = '0;
  logic         rx_burst  = 1'b0;
  logic         reg_req   = 1'b0;
  logic         reg_wr    = 1'b0;
  logic [7:0]   reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic [383:0] eq_data;
  logic [215:0] tap_coef;
  logic         tap_strobe;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [23:0]  scan_out;

  // The specification's minimum reset length
  realtime reset_ns = 50.0;

  always #0.5555 clk_sol = ~clk_sol;
  always #0.643  clk_rx  = ~clk_rx;
  always #5.0    clk_reg = ~clk_reg;

  vnle_trainer dut (
    .clk_sol    (clk_sol),
    .rst_sol_n  (rst_sol_n),
    .clk_rx     (clk_rx),
    .rst_rx_n   (rst_rx_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .rx_data    (rx_data),
    .rx_burst   (rx_burst),
    .eq_data    (eq_data),
    .tap_coef   (tap_coef),
    .tap_strobe (tap_strobe),
    .reg_req    (reg_req),
    .reg_wr     (reg_wr),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (24'd0),
    .scan_out   (scan_out)
  );

  int unknown = 0;

  task automatic check_known(string when);
    if ($isunknown(tap_strobe)) begin
      $display("XPROP FAIL: tap_strobe unknown %s", when);
      unknown++;
    end
    if ($isunknown(reg_ack)) begin
      $display("XPROP FAIL: reg_ack unknown %s", when);
      unknown++;
    end
    if ($isunknown(scan_out)) begin
      $display("XPROP FAIL: scan_out unknown %s", when);
      unknown++;
    end
  endtask

  initial begin
    // The damaged case never asserts the resets, so the check must fail
    if ($test$plusargs("no_reset")) begin
      rst_sol_n = 1'b1;
      rst_rx_n  = 1'b1;
      rst_reg_n = 1'b1;
    end

    // Resets released after the minimum length, then 10 clk_reg cycles
    #(reset_ns);
    rst_sol_n = 1'b1;
    rst_rx_n  = 1'b1;
    rst_reg_n = 1'b1;
    #100.0;
    check_known("after reset");

    // A read of STATUS must answer with known data
    reg_addr = 8'h0C;
    reg_req  = 1'b1;
    wait (reg_ack === 1'b1);
    if ($isunknown(reg_rdata)) begin
      $display("XPROP FAIL: reg_rdata unknown");
      unknown++;
    end
    reg_req = 1'b0;
    #100.0;
    check_known("after a register read");

    if (unknown == 0) begin
      $display("XPROP PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5000.0;
    $display("XPROP FAIL: watchdog");
    $finish;
  end

endmodule
