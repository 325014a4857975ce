// ======================================================================
// tb_wrappers.sv  Clock gate and memory wrapper testbench
// ======================================================================

`timescale 1ps/1ps

module tb_wrappers;

  logic clk_a = 1'b0;
  logic clk_b = 1'b0;
  int   errors = 0;

  // Inputs change a clock-to-output delay after the edge, as from a
  // flip-flop. With zero delay, Verilator lets the gated clocks see the
  // new values.
  localparam time output_delay = 1;

  always #555 clk_a = ~clk_a;
  always #643 clk_b = ~clk_b;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // ======================================================================
  // Clock gate
  // ======================================================================
  logic enable  = 1'b0;
  logic scan_en = 1'b0;
  logic gclk;
  int   gated_pulses = 0;
  int   enabled_edges = 0;
  time  gclk_rise;

  vnle_clock_gate u_gate (
    .clk     (clk_a),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Enable is sampled at the rising edge, and every pulse is a whole high phase
  always @(posedge clk_a) begin
    if (enable || scan_en) begin
      enabled_edges++;
    end
  end

  always @(posedge gclk) begin
    gated_pulses++;
    gclk_rise = $time;
    if (clk_a !== 1'b1) begin
      fail("gclk rose while clk was low");
    end
  end

  always @(negedge gclk) begin
    if (clk_a !== 1'b0) begin
      fail("gclk pulse cut short");
    end
  end

  // Enable driven from clk_a flops, as in the design, with random glitches in the high phase
  initial begin
    repeat (400) begin
      @(posedge clk_a); #(output_delay);
      enable <= $urandom_range(0, 1);
      scan_en <= ($urandom_range(0, 9) == 0);
      #($urandom_range(1, 500));
      if ($urandom_range(0, 3) == 0) begin
        enable = ~enable;
        #($urandom_range(1, 40));
        enable = ~enable;
      end
    end
  end

  // ======================================================================
  // Memories
  // ======================================================================
  logic        history_wen = 1'b0;
  logic [6:0]  history_waddr;
  logic [63:0] history_wdata;
  logic        history_ren = 1'b0;
  logic [6:0]  history_raddr;
  logic [63:0] history_rdata;
  logic [63:0] history_model [128];

  logic        bank_wen = 1'b0;
  logic [4:0]  bank_waddr;
  logic [45:0] bank_wdata;
  logic        bank_ren = 1'b0;
  logic [4:0]  bank_raddr;
  logic [45:0] bank_rdata;
  logic [45:0] bank_model [32];
  logic        ram_scan_en = 1'b0;

  vnle_history_ram u_history (
    .scan_en (ram_scan_en),
    .wclk  (clk_b),
    .wen   (history_wen),
    .waddr (history_waddr),
    .wdata (history_wdata),
    .rclk  (clk_a),
    .ren   (history_ren),
    .raddr (history_raddr),
    .rdata (history_rdata)
  );

  vnle_bank_ram u_bank (
    .scan_en (ram_scan_en),
    .wclk  (clk_a),
    .wen   (bank_wen),
    .waddr (bank_waddr),
    .wdata (bank_wdata),
    .rclk  (clk_a),
    .ren   (bank_ren),
    .raddr (bank_raddr),
    .rdata (bank_rdata)
  );

  // Macro clock pins pulse only on enabled edges, or on every edge in shift
  int macro_pulses [4];
  int port_edges [4];

  always @(posedge u_history.u_macro.wclk) macro_pulses[0]++;
  always @(posedge u_history.u_macro.rclk) macro_pulses[1]++;
  always @(posedge u_bank.u_macro.wclk)    macro_pulses[2]++;
  always @(posedge u_bank.u_macro.rclk)    macro_pulses[3]++;

  always @(posedge clk_b) if (history_wen || ram_scan_en) port_edges[0]++;
  always @(posedge clk_a) if (history_ren || ram_scan_en) port_edges[1]++;
  always @(posedge clk_a) if (bank_wen || ram_scan_en)    port_edges[2]++;
  always @(posedge clk_a) if (bank_ren || ram_scan_en)    port_edges[3]++;

  int reads = 0;

  initial begin
    // History: fill from clk_b, read back on clk_a with holds between reads
    for (int i = 0; i < 128; i++) begin
      @(posedge clk_b); #(output_delay);
      history_wen   <= 1'b1;
      history_waddr <= 7'(i);
      history_wdata <= {$urandom, $urandom};
      #1;
      history_model[i] = history_wdata;
    end
    @(posedge clk_b); #(output_delay);
    history_wen <= 1'b0;
    history_wdata <= '1;
    repeat (3) @(posedge clk_b);

    for (int i = 0; i < 300; i++) begin
      logic [6:0] address;
      logic [63:0] expected;
      address = 7'($urandom_range(0, 127));
      @(posedge clk_a); #(output_delay);
      history_ren   <= 1'b1;
      history_raddr <= address;
      @(posedge clk_a); #(output_delay);
      history_ren   <= 1'b0;
      history_raddr <= 7'($urandom);
      expected = history_model[address];
      repeat ($urandom_range(1, 3)) begin
        @(posedge clk_a);
        #1;
        reads++;
        if (history_rdata !== expected) begin
          fail($sformatf("history address %0d read %h, expected %h", address, history_rdata, expected));
        end
      end
    end

    // Bank: a write overwrites the whole word, reads hold while disabled
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 32; i++) begin
        @(posedge clk_a); #(output_delay);
        bank_wen   <= 1'b1;
        bank_waddr <= 5'(i);
        bank_wdata <= {$urandom, $urandom};
        #1;
        bank_model[i] = bank_wdata;
      end
      @(posedge clk_a); #(output_delay);
      bank_wen <= 1'b0;
      for (int i = 0; i < 32; i++) begin
        logic [45:0] expected;
        @(posedge clk_a); #(output_delay);
        bank_ren   <= 1'b1;
        bank_raddr <= 5'(31 - i);
        @(posedge clk_a); #(output_delay);
        bank_ren   <= 1'b0;
        expected = bank_model[31 - i];
        repeat (2) begin
          @(posedge clk_a);
          #1;
          reads++;
          if (bank_rdata !== expected) begin
            fail($sformatf("bank address %0d read %h, expected %h", 31 - i, bank_rdata, expected));
          end
        end
      end
    end

    // Shift: every edge reaches the macros
    @(posedge clk_a); #(output_delay);
    ram_scan_en <= 1'b1;
    repeat (20) @(posedge clk_a);
    #(output_delay);
    ram_scan_en <= 1'b0;

    #10000;
    for (int port = 0; port < 4; port++) begin
      if (macro_pulses[port] != port_edges[port] || port_edges[port] == 0) begin
        fail($sformatf("macro clock %0d pulsed %0d times for %0d enabled edges", port, macro_pulses[port],
                       port_edges[port]));
      end
    end
    $display("RESULT wrappers macro_pulses=%0d,%0d,%0d,%0d", macro_pulses[0], macro_pulses[1], macro_pulses[2],
             macro_pulses[3]);
    $display("RESULT wrappers gated_pulses=%0d enabled_edges=%0d reads=%0d", gated_pulses, enabled_edges, reads);
    if (gated_pulses != enabled_edges) begin
      fail("gated clock pulse count differs from enabled edges");
    end
    if (errors == 0) begin
      $display("PASS tb_wrappers");
    end else begin
      $display("FAIL tb_wrappers errors=%0d", errors);
    end
    $finish;
  end

endmodule
