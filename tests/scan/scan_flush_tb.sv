// ======================================================================
// scan_flush_tb.sv  Pattern flush through every scan chain
// ======================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS  = 24;
  localparam int MAX_LEN = 500;
  localparam int PATTERN = 600;

  logic         clk = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;
  logic [383:0] eq_data;
  logic [215:0] tap_coef;
  logic         tap_strobe;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  // Shift mode runs all three domains at 100 MHz
  always #5.0 clk = ~clk;

  vnle_trainer dut (
    .clk_sol    (clk),
    .rst_sol_n  (1'b1),
    .clk_rx     (clk),
    .rst_rx_n   (1'b1),
    .clk_reg    (clk),
    .rst_reg_n  (1'b1),
    .rx_data    (384'd0),
    .rx_burst   (1'b0),
    .eq_data    (eq_data),
    .tap_coef   (tap_coef),
    .tap_strobe (tap_strobe),
    .reg_req    (1'b0),
    .reg_wr     (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int expected [CHAINS];
  int failures = 0;

  // Inputs change at the falling edge, outputs are read just before it
  task automatic shift(input logic [23:0] value, output logic [23:0] seen);
    @(negedge clk);
    seen    = scan_out;
    scan_in = value;
  endtask

  initial begin
    logic [23:0] seen;
    logic [23:0] polarity;
    logic [23:0] stream [PATTERN + MAX_LEN];
    logic [23:0] sent   [PATTERN + MAX_LEN];

    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      if (!$value$plusargs($sformatf("len%0d=%%d", chain), length)) begin
        $display("SCAN FAIL: no expected length for chain %0d", chain);
        $finish;
      end
      expected[chain] = length;
    end

    // Flush with zeros; each chain then shows a constant, its polarity
    for (int cycle = 0; cycle < MAX_LEN + 10; cycle++) begin
      shift('0, seen);
    end
    polarity = scan_out;
    if ($isunknown(polarity)) begin
      $display("SCAN FAIL: unknown scan_out after the flush: %b", polarity);
      failures++;
    end

    // A pseudo-random pattern, then zeros to bring it out
    for (int cycle = 0; cycle < PATTERN + MAX_LEN; cycle++) begin
      sent[cycle] = cycle < PATTERN ? 24'($urandom) : '0;
      shift(sent[cycle], stream[cycle]);
    end

    // Each chain's output must be its input delayed by its length
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;

      // Cleared by assignment, because an initializer in this static block
      // runs once only and every later chain would inherit the count.
      mismatches = 0;
      for (int cycle = 0; cycle < PATTERN; cycle++) begin
        logic out_bit;
        out_bit = stream[cycle + expected[chain]][chain] ^ polarity[chain];
        if (out_bit !== sent[cycle][chain]) begin
          mismatches++;
        end
      end
      if (mismatches != 0) begin
        $display("SCAN FAIL: chain %0d of %0d flip-flops: %0d of %0d bits differ", chain,
                 expected[chain], mismatches, PATTERN);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS: %0d chains flushed", CHAINS);
    end
    $finish;
  end

endmodule
