// ======================================================================
// tb_tap_port.sv  Tap port handshake and reset testbench
// ======================================================================

`timescale 1ps/1ps

module tb_tap_port;

  // ======================================================================
  // Clocks and resets
  // ======================================================================
  localparam int RESET_SPEC    = 160000;
  localparam int RESET_DERIVED = 43000;

  logic clk_sol = 1'b0;
  logic clk_rx  = 1'b0;
  logic rst_sol_port_n = 1'b0;
  logic rst_rx_port_n  = 1'b0;
  logic rst_sol_n;
  logic rst_rx_n;

  // Functional clocks by default, +slow_clocks runs both domains at 100 MHz
  int sol_high      = 555;
  int sol_low       = 556;
  int rx_half       = 643;
  int reset_derived = RESET_DERIVED;
  bit slow_clocks   = 1'b0;

  initial begin
    if ($test$plusargs("slow_clocks")) begin
      slow_clocks   = 1'b1;
      sol_high      = 5000;
      sol_low       = 5000;
      rx_half       = 5000;
      reset_derived = 60000;
    end
  end

  initial begin
    #1;
    forever begin
      #(sol_high) clk_sol = 1'b1;
      #(sol_low) clk_sol = 1'b0;
    end
  end

  initial begin
    #211;
    forever begin
      #(rx_half) clk_rx = 1'b1;
      #(rx_half) clk_rx = 1'b0;
    end
  end

  vnle_reset_sync u_rst_sol (
    .clk        (clk_sol),
    .rst_port_n (rst_sol_port_n),
    .test_mode  (1'b0),
    .rst_n      (rst_sol_n)
  );

  vnle_reset_sync u_rst_rx (
    .clk        (clk_rx),
    .rst_port_n (rst_rx_port_n),
    .test_mode  (1'b0),
    .rst_n      (rst_rx_n)
  );

  // ======================================================================
  // Solver stand-in
  // ======================================================================
  // Taps are valid from done until the next start and random otherwise. After
  // a gap shorter than a transfer they are held until the next done instead.
  logic         done     = 1'b0;
  logic         singular = 1'b0;
  logic [215:0] taps;
  logic         busy     = 1'b0;
  int           countdown = 20;
  int           singular_percent = 20;
  int           gap_min   = 300;
  int           solve_min = 50;
  bit           stress    = 1'b0;
  bit           free_run  = 1'b1;
  bit           gap_long  = 1'b1;
  bit           scramble  = 1'b1;
  int           done_count = 0;

  function automatic logic [215:0] random_taps();
    logic [215:0] value;
    for (int i = 0; i < 7; i++) begin
      value[i*32 +: 32] = $urandom;
    end
    return value;
  endfunction

  always @(posedge clk_sol) begin
    done     <= 1'b0;
    singular <= 1'b0;
    if (!rst_sol_n) begin
      busy      <= 1'b0;
      countdown <= gap_min + $urandom_range(0, 100);
      taps      <= random_taps();
    end else if (busy) begin
      if (scramble) begin
        taps <= random_taps();
      end
      if (countdown == 0) begin
        done      <= 1'b1;
        singular  <= ($urandom_range(0, 99) < singular_percent);
        taps      <= random_taps();
        busy      <= 1'b0;
        countdown <= stress ? $urandom_range(0, 12) : gap_min + $urandom_range(0, 100);
        gap_long  <= !stress;
        done_count <= done_count + 1;
      end else begin
        countdown <= countdown - 1;
      end
    end else if (countdown == 0) begin
      busy      <= 1'b1;
      scramble  <= gap_long;
      countdown <= stress ? $urandom_range(0, 12) : solve_min + $urandom_range(0, 100);
    end else begin
      countdown <= countdown - 1;
    end
  end

  // ======================================================================
  // Device under test
  // ======================================================================
  logic [215:0] tap_coef;
  logic         tap_strobe;

  vnle_tap_port u_dut (
    .clk_sol    (clk_sol),
    .rst_sol_n  (rst_sol_n),
    .done       (done),
    .singular   (singular),
    .taps       (taps),
    .clk_rx     (clk_rx),
    .rst_rx_n   (rst_rx_n),
    .tap_coef   (tap_coef),
    .tap_strobe (tap_strobe)
  );

  // ======================================================================
  // Scoreboard
  // ======================================================================
  logic [215:0] issued [$];
  time          issued_time [$];
  bit           issued_strobed [$];
  bit           issued_may_drop [$];
  bit           issued_superseded [$];
  int           errors        = 0;
  int           strobes       = 0;
  int           repeats       = 0;
  int           last_index    = -1;
  bit           rx_reset_seen = 1'b0;
  real          latency_max   = 0.0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // Record every tap set that the solver ends with
  always @(posedge clk_sol) begin
    if (rst_sol_n && done && !singular) begin
      issued.push_back(taps);
      issued_time.push_back($time);
      issued_strobed.push_back(1'b0);
      issued_may_drop.push_back(1'b0);
      issued_superseded.push_back(stress);
    end
    if (!rst_sol_n) begin
      foreach (issued_may_drop[i]) begin
        if (!issued_strobed[i]) begin
          issued_may_drop[i] = 1'b1;
        end
      end
    end
  end

  // The holding register may load only while clk_rx cannot sample it, that
  // is with its acknowledge high or no request anywhere on the way to it.
  always @(posedge clk_sol) begin
    if (u_dut.hold_load === 1'b1 && u_dut.tap_ack !== 1'b1) begin
      if (u_dut.tap_req !== 1'b0 || u_dut.u_sync_req.meta !== 1'b0 || u_dut.req_synced !== 1'b0) begin
        fail("holding register loads while clk_rx may sample it");
      end
    end
  end

  logic [215:0] coef_previous;
  logic         strobe_previous = 1'b0;
  logic         rx_rst_previous = 1'b0;

  always @(posedge clk_rx) begin
    if (!rst_rx_n) begin
      rx_reset_seen = 1'b1;
    end

    if (tap_coef !== coef_previous && tap_strobe !== 1'b1) begin
      fail("tap_coef changed without tap_strobe");
    end

    if (tap_strobe === 1'b1 && strobe_previous === 1'b1) begin
      fail("tap_strobe high for two cycles");
    end

    if (tap_strobe === 1'b1 && rx_rst_previous === 1'b0) begin
      fail("tap_strobe high in the cycle after an rx reset edge");
    end

    if (tap_strobe === 1'b1) begin
      int found;
      found = -1;
      strobes++;
      foreach (issued[i]) begin
        if (issued[i] === tap_coef) begin
          found = i;
        end
      end
      if (found < 0) begin
        fail("strobe carries a tap set that was never issued");
      end else if (found < last_index) begin
        fail($sformatf("strobe carries set %0d after set %0d", found, last_index));
      end else if (found == last_index) begin
        if (!rx_reset_seen) begin
          fail($sformatf("set %0d strobed twice without an rx reset", found));
        end
        repeats++;
      end else begin
        if (free_run && !issued_may_drop[found] && !rx_reset_seen) begin
          real latency;
          latency = real'($time - issued_time[found]) / real'(sol_high + sol_low);
          if (latency > latency_max) begin
            latency_max = latency;
          end
        end
        for (int i = last_index + 1; i < found; i++) begin
          if (!issued_may_drop[i] && !stress) begin
            fail($sformatf("set %0d skipped without a clk_sol reset", i));
          end
        end
        issued_strobed[found] = 1'b1;
        last_index = found;
      end
      rx_reset_seen = 1'b0;
    end

    coef_previous   = tap_coef;
    strobe_previous = tap_strobe;
    rx_rst_previous = rst_rx_n;
  end

  // ======================================================================
  // Stimulus
  // ======================================================================
  task automatic wait_done();
    do begin
      @(posedge clk_sol);
    end while (!(rst_sol_n && done && !singular));
  endtask

  task automatic pulse_sol_reset(input int length);
    rst_sol_port_n = 1'b0;
    #(length);
    rst_sol_port_n = 1'b1;
  endtask

  task automatic pulse_rx_reset(input int length);
    rst_rx_port_n = 1'b0;
    #(length);
    rst_rx_port_n = 1'b1;
  endtask

  int sweep_cycles = 24;
  int lengths [2];

  initial begin
    #2;
    lengths = '{RESET_SPEC, reset_derived};
    #(RESET_SPEC);
    rst_sol_port_n = 1'b1;
    rst_rx_port_n  = 1'b1;

    // Free run
    repeat (20) begin
      wait_done();
    end

    free_run = 1'b0;

    // clk_sol reset in each cycle of the transfer
    singular_percent = 0;
    foreach (lengths[l]) begin
      for (int k = 0; k <= sweep_cycles; k++) begin
        wait_done();
        repeat (k) @(posedge clk_sol);
        #($urandom_range(0, sol_high + sol_low - 1));
        pulse_sol_reset(lengths[l]);
      end
    end

    // clk_sol reset in the last cycles of a solve
    for (int k = 0; k <= 4; k++) begin
      do begin
        @(posedge clk_sol);
      end while (!(rst_sol_n && busy && countdown == k));
      #($urandom_range(0, sol_high + sol_low - 1));
      pulse_sol_reset(reset_derived);
    end

    // clk_rx reset in each cycle of the transfer
    foreach (lengths[l]) begin
      for (int k = 0; k <= sweep_cycles; k++) begin
        wait_done();
        repeat (k) @(posedge clk_rx);
        #($urandom_range(0, 2 * rx_half - 1));
        pulse_rx_reset(lengths[l]);
      end
    end

    // Both resets together, from random points
    singular_percent = 20;
    repeat (60) begin
      int length;
      length = lengths[$urandom_range(0, 1)];
      wait_done();
      repeat ($urandom_range(0, 30)) @(posedge clk_sol);
      #($urandom_range(0, sol_high + sol_low - 1));
      fork
        pulse_sol_reset(length);
        begin
          #($urandom_range(0, 3000));
          pulse_rx_reset(length);
        end
      join
    end

    // Solves closer than a transfer, taps held until the next done
    stress = 1'b1;
    singular_percent = 0;
    repeat (300) begin
      wait_done();
    end
    stress = 1'b0;

    // Drain
    repeat (3) begin
      wait_done();
    end
    #(100000);
    if (last_index != issued.size() - 1) begin
      fail("last tap set not strobed");
    end

    foreach (issued[i]) begin
      if (!issued_strobed[i] && !issued_may_drop[i] && !issued_superseded[i] && issued_time[i] < $time - 100000) begin
        fail($sformatf("set %0d never strobed", i));
      end
    end

    $display("RESULT tap_port slow_clocks=%0d solves=%0d issued=%0d strobes=%0d repeats=%0d latency_max=%0.2f clk_sol cycles",
             slow_clocks, done_count, issued.size(), strobes, repeats, latency_max);
    if (errors == 0 && strobes > 100) begin
      $display("PASS tb_tap_port");
    end else begin
      $display("FAIL tb_tap_port errors=%0d", errors);
    end
    $finish;
  end

endmodule
