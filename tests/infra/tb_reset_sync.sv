// ======================================================================
// tb_reset_sync.sv  Reset synchronizer timing and scan bypass testbench
// ======================================================================

`timescale 1ps/1ps

module tb_reset_sync;

  localparam int PERIOD = 10000;

  logic clk        = 1'b0;
  logic rst_port_n = 1'b0;
  logic test_mode  = 1'b0;
  logic rst_n;
  int   errors     = 0;
  int   edges      = 0;
  time  last_edge  = 0;

  always #(PERIOD / 2) clk = ~clk;

  vnle_reset_sync u_dut (
    .clk        (clk),
    .rst_port_n (rst_port_n),
    .test_mode  (test_mode),
    .rst_n      (rst_n)
  );

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  always @(posedge clk) begin
    edges++;
    last_edge = $time;
  end

  // Outside scan the output moves only at clock edges
  always @(rst_n) begin
    if (!test_mode && $time > 3 * PERIOD && $time != last_edge) begin
      fail("rst_n changed away from a clock edge");
    end
  end

  // Edges from a port change until the output follows
  task automatic measure(input logic level, input int offset, output int count);
    int start;
    @(posedge clk);
    #(offset);
    rst_port_n = level;
    start = edges;
    while (rst_n !== level) begin
      @(posedge clk);
      #1;
      if (edges - start > 10) begin
        break;
      end
    end
    count = edges - start;
  endtask

  int assert_edges;
  int release_edges;
  int low_cycles;

  initial begin
    repeat (4) @(posedge clk);
    rst_port_n = 1'b1;
    repeat (6) @(posedge clk);

    // Assertion and release latency at several phases
    for (int offset = 100; offset < PERIOD; offset += 1300) begin
      measure(1'b0, offset, assert_edges);
      repeat (3) @(posedge clk);
      measure(1'b1, offset, release_edges);
      repeat (3) @(posedge clk);
      if (assert_edges != 2) begin
        fail($sformatf("assertion took %0d edges at offset %0d", assert_edges, offset));
      end
      if (release_edges != 4) begin
        fail($sformatf("release took %0d edges at offset %0d", release_edges, offset));
      end
    end

    // A port pulse shorter than a cycle still gives a clean reset
    @(posedge clk);
    #(2000);
    rst_port_n = 1'b0;
    #(3000);
    rst_port_n = 1'b1;
    low_cycles = 0;
    repeat (8) begin
      @(posedge clk);
      #1;
      if (rst_n === 1'b0) begin
        low_cycles++;
      end
    end
    if (low_cycles < 1) begin
      fail("short port pulse was lost");
    end

    // Scan bypass follows the port at once
    test_mode = 1'b1;
    @(posedge clk);
    #(3000);
    rst_port_n = 1'b0;
    #1;
    if (rst_n !== 1'b0) begin
      fail("test_mode does not pass the port assertion");
    end
    #(2000);
    rst_port_n = 1'b1;
    #1;
    if (rst_n !== 1'b1) begin
      fail("test_mode does not pass the port release");
    end
    test_mode = 1'b0;
    repeat (6) @(posedge clk);
    #1;
    if (rst_n !== 1'b1) begin
      fail("rst_n low after leaving test_mode");
    end

    $display("RESULT reset_sync assert=%0d edges release=%0d edges short_pulse_low=%0d cycles",
             assert_edges, release_edges, low_cycles);
    if (errors == 0) begin
      $display("PASS tb_reset_sync");
    end else begin
      $display("FAIL tb_reset_sync errors=%0d", errors);
    end
    $finish;
  end

endmodule
