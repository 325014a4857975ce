// ======================================================================
// tb_solver.sv  Solver unit testbench against the reference model
// ======================================================================

`timescale 1ns / 1ps

module tb_solver;

  localparam int RECORD = 533;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         start;
  logic [21:0]  loading;
  logic         busy;
  logic         done;
  logic         singular;
  logic [215:0] taps;
  logic [7:0]   bank_ren;
  logic [39:0]  bank_raddr;
  logic [367:0] bank_rdata;
  logic [7:0]   bank_wen;
  logic [39:0]  bank_waddr;
  logic [367:0] bank_wdata;

  always #0.5555 clk = ~clk;

  vnle_solver dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .loading    (loading),
    .busy       (busy),
    .done       (done),
    .singular   (singular),
    .taps       (taps),
    .bank_ren   (bank_ren),
    .bank_raddr (bank_raddr),
    .bank_rdata (bank_rdata),
    .bank_wen   (bank_wen),
    .bank_waddr (bank_waddr),
    .bank_wdata (bank_wdata)
  );

  // ----------------------------------------------------------------------
  // Bank model, one read and one write port each
  // ----------------------------------------------------------------------
  logic [45:0] memory [8][32];
  int          errors;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (bank_ren[b]) begin
        bank_rdata[b*46 +: 46] <= memory[b][bank_raddr[b*5 +: 5]];
      end
      if (bank_wen[b]) begin
        memory[b][bank_waddr[b*5 +: 5]] <= bank_wdata[b*46 +: 46];
      end
      if (bank_ren[b] && bank_wen[b] && bank_raddr[b*5 +: 5] == bank_waddr[b*5 +: 5]) begin
        $display("ERROR: bank %0d address %0d read and written in one cycle", b, bank_raddr[b*5 +: 5]);
        errors++;
      end
      if ((bank_ren[b] || bank_wen[b]) && !busy) begin
        $display("ERROR: bank %0d accessed while the solver is idle", b);
        errors++;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Cases
  // ----------------------------------------------------------------------
  logic [63:0] words [0:RECORD*32];
  string       path;

  initial begin
    int cases;
    int base;
    int cycles;
    int expected_cycles;
    logic [215:0] expected_taps;
    logic expected_singular;

    errors = 0;
    if (!$value$plusargs("cases=%s", path)) begin
      $fatal(1, "no +cases= file");
    end
    $readmemh(path, words);
    cases = int'(words[0]);
    if (cases == 0 || cases > 32) begin
      $fatal(1, "bad case file %s", path);
    end

    rst_n   = 1'b0;
    start   = 1'b0;
    loading = '0;
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (2) @(posedge clk);

    for (int c = 0; c < cases; c++) begin
      base = 1 + c * RECORD;
      for (int b = 0; b < 8; b++) begin
        for (int a = 0; a < 32; a++) begin
          memory[b][a] = words[base + 1 + b * 32 + a][45:0];
        end
      end
      for (int n = 0; n < 18; n++) begin
        expected_taps[n*12 +: 12] = words[base + 257 + n][11:0];
      end
      expected_singular = words[base + 275][0];
      expected_cycles   = int'(words[base + 276]);

      #0.1;
      loading = words[base][21:0];
      start   = 1'b1;
      @(posedge clk);
      #0.1 start = 1'b0;
      cycles = 1;
      while (!done) begin
        if (!busy) begin
          $display("ERROR: case %0d busy low in cycle %0d before done", c, cycles);
          errors++;
        end
        @(posedge clk);
        #0.1;
        cycles++;
        if (cycles > 2000) begin
          $fatal(1, "case %0d: no done", c);
        end
      end
      if (!busy) begin
        $display("ERROR: case %0d busy low in the done cycle", c);
        errors++;
      end
      if (singular !== expected_singular) begin
        $display("ERROR: case %0d singular %0b, model %0b", c, singular, expected_singular);
        errors++;
      end
      if (cycles != expected_cycles) begin
        $display("ERROR: case %0d took %0d cycles, model %0d", c, cycles, expected_cycles);
        errors++;
      end
      if (!expected_singular) begin
        if (taps !== expected_taps) begin
          for (int n = 0; n < 18; n++) begin
            if (taps[n*12 +: 12] !== expected_taps[n*12 +: 12]) begin
              $display("ERROR: case %0d tap %0d is %0d, model %0d", c, n,
                       $signed(taps[n*12 +: 12]), $signed(expected_taps[n*12 +: 12]));
            end
          end
          errors++;
        end
        for (int b = 0; b < 8; b++) begin
          for (int a = 0; a < 32; a++) begin
            if (memory[b][a] !== words[base + 277 + b * 32 + a][45:0]) begin
              $display("ERROR: case %0d bank %0d address %0d differs from the model", c, b, a);
              errors++;
            end
          end
        end
      end
      @(posedge clk);
      #0.1;
      if (busy || done) begin
        $display("ERROR: case %0d still busy after done", c);
        errors++;
      end
      $display("case %0d: %0s, %0d cycles", c, singular ? "singular" : "taps match", cycles);
      repeat (3) @(posedge clk);
    end

    if (errors == 0) begin
      $display("PASS: %0d cases", cases);
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
