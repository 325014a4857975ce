--- a/tb/vnle_trainer_tb.sv
+++ b/tb/vnle_trainer_tb.sv
@@ -809,7 +809,7 @@
 
     // Fields, reserved bits and the loading minimum
     reg_write(CONFIG, 32'hFFFF_FFFF);
-    reg_check(CONFIG, 32'h0000_3F03, "CONFIG fields");
+    reg_check(CONFIG, 32'h0001_3F03, "CONFIG fields");  // FREEZE reads back 1
     reg_write(CONFIG, 32'h0000_2A00);
     reg_check(CONFIG, 32'h0000_2A00, "STRIDE 0 reads back 0");
     reg_write(SEED, 32'hFFFF_FFFF);
@@ -1380,6 +1380,476 @@
   endtask
 
   // ====================================================================
+  // Tap freeze
+  // ====================================================================
+  localparam logic [31:0] FREEZE          = 32'h0001_0000;
+  localparam int          TRAINING_BUDGET = 2688;
+  localparam realtime     FREEZE_BOUND_NS = 4000.0;
+
+  function automatic logic [31:0] config_word(int c, bit frozen);
+    return case_config(c) | (frozen ? FREEZE : 32'h0);
+  endfunction
+
+  // Time of a clk_rx edge that has not come yet
+  function automatic realtime future_edge_time(longint clock_edge);
+    return edge_time(rx_edges) + (clock_edge - rx_edges) * RX_PERIOD;
+  endfunction
+
+  function automatic longint edge_from(realtime t);
+    longint clock_edge = rx_edges + 1;
+    while (future_edge_time(clock_edge) < t - 0.001) begin
+      clock_edge++;
+    end
+    return clock_edge;
+  endfunction
+
+  // Polls STATUS until CONFIG_LOADED reads 1, and gives the time at which
+  // that read began
+  task automatic poll_loaded(output realtime read_time);
+    logic [31:0] status;
+    int          polls = 0;
+    do begin
+      read_time = $realtime;
+      reg_read(STATUS, status);
+      if (++polls > 100) fail("STATUS.CONFIG_LOADED stays 0");
+    end while (status[0] !== 1'b1);
+  endtask
+
+  task automatic write_loaded(logic [31:0] word);
+    realtime read_time;
+    reg_write(CONFIG, word);
+    poll_loaded(read_time);
+  endtask
+
+  // STATUS must read CONFIG_LOADED alone for the whole time
+  task automatic watch_idle(realtime length, string what);
+    realtime     deadline = $realtime + length;
+    logic [31:0] status;
+    while ($realtime < deadline) begin
+      reg_read(STATUS, status);
+      if (status !== 32'h1) begin
+        fail($sformatf("%s: STATUS reads 0x%08h", what, status));
+      end
+    end
+  endtask
+
+  // Frozen burst on an idle trainer, watched over its capture and a whole
+  // training
+  task automatic idle_frozen_burst(int c, string what);
+    longint b;
+    int     seen = strobes;
+    burst_soon(c, b);
+    watch_idle((last_write_edge(c, b) - b) * RX_PERIOD + TRAINING_BUDGET * sol_period + 500.0, what);
+    if (strobes != seen) fail({what, ": tap strobe"});
+  endtask
+
+  // Captured count after a strobe at edge b, read once the snapshot is new
+  task automatic captured_after(int c, longint b, output int count);
+    logic [31:0] data;
+    wait_edge(last_write_edge(c, b));
+    #(SNAPSHOT_NS + 100.0);
+    reg_read(CAPTURED, data);
+    count = int'(data);
+  endtask
+
+  // A part of the freeze run can follow another, so the port checks pause
+  // over the random bring-up
+  task automatic freeze_bring_up();
+    checking = 1'b0;
+    bring_up();
+  endtask
+
+  // ====================================================================
+  // Run: FREEZE read-back
+  // ====================================================================
+  task automatic run_freeze_registers();
+    freeze_bring_up();
+    reg_write(CONFIG, FREEZE);
+    reg_check(CONFIG, FREEZE, "FREEZE alone");
+    reg_write(CONFIG, 32'hFFFE_FFFF);
+    reg_check(CONFIG, 32'h0000_3F03, "FREEZE cleared, other fields set");
+    reg_write(CONFIG, 32'h0001_2A02);
+    reg_check(CONFIG, 32'h0001_2A02, "FREEZE with stride and phase");
+
+    // Writes elsewhere leave the bit
+    reg_write(SEED, 32'hFFFF_FFFF);
+    reg_write(LOADING, 32'hFFFF_FFFF);
+    reg_write(ERRORS, 32'hFFFF_FFFF);
+    reg_write(STATUS, 32'h0);
+    reg_write(8'h20, 32'h0);
+    reg_check(CONFIG, 32'h0001_2A02, "FREEZE after writes elsewhere");
+    reg_write(CONFIG, 32'h0002_AA02);
+    reg_check(CONFIG, 32'h0000_2A02, "FREEZE cleared beside bits 17 and 15");
+
+    // Only the clk_reg reset clears the bit
+    reg_write(CONFIG, 32'h0001_2A03);
+    reset_pulse(1'b1, 1'b1, 1'b0);
+    reg_check(CONFIG, 32'h0001_2A03, "FREEZE after sol and rx resets");
+    reset_pulse(1'b0, 1'b0, 1'b1);
+    reg_check(CONFIG, 32'h0000_0001, "CONFIG after reg reset while frozen");
+    reg_write(CONFIG, 32'hFFFF_FFFF);
+    reset_pulse(1'b1, 1'b1, 1'b1);
+    reg_check(CONFIG, 32'h0000_0001, "CONFIG after resets together while frozen");
+    last_config_write = $realtime;
+    wait_loaded();
+  endtask
+
+  // ====================================================================
+  // Run: bursts while frozen
+  // ====================================================================
+  task automatic run_freeze_burst();
+    longint b;
+    longint b2;
+    realtime read_time;
+    freeze_bring_up();
+
+    // A burst on the free history is neither captured, counted nor solved,
+    // and sets no error. The port monitor checks the pass-through on every
+    // edge, frozen or not.
+    write_config(CASE_S3_P63);
+    reg_write(CONFIG, config_word(CASE_S3_P63, 1'b1));
+    wait_loaded();
+    idle_frozen_burst(CASE_S3_P63, "burst while frozen");
+    check_counters(0, 0, 0, "burst while frozen");
+    reg_check(ERRORS, 32'h0, "burst while frozen");
+
+    // A burst accepted before the load trains, while a strobe in its capture
+    // and a burst in its passes are ignored and leave its windows alone
+    write_loaded(config_word(CASE_S3_P63, 1'b0));
+    burst_soon(CASE_S3_P63, b);
+    expect_burst(CASE_S3_P63, b);
+    reg_write(CONFIG, config_word(CASE_S3_P63, 1'b1));
+    poll_loaded(read_time);
+    if (rx_edges + 4 > b + 400) fail("FREEZE load too late for the strobe in capture");
+    strobe_at(b + 400);
+    wait_edge(last_write_edge(CASE_S3_P63, b));
+    #(300.0 * sol_period);
+    burst_soon(CASE_FULL_P9, b2);
+    drain(6000.0, "burst accepted before FREEZE");
+    #(SNAPSHOT_NS);
+    check_counters(1, 1, 0, "strobes while frozen during a training");
+    reg_check(ERRORS, 32'h0, "strobes while frozen during a training");
+  endtask
+
+  // ====================================================================
+  // Run: tap strobes after the FREEZE load
+  // ====================================================================
+  // Burst A trains on an idle trainer and burst B follows delta clk_rx
+  // cycles after the passes of A start. With frozen set, FREEZE is written
+  // so that its load reaches clk_rx within eight cycles after the strobe
+  // of B, and a strobe 12 cycles after B must then be ignored.
+  task automatic burst_pair(int c, int delta, bit frozen, output longint b, output realtime read_time);
+    longint      a;
+    realtime     target;
+    logic [31:0] data;
+    burst_soon(c, a);
+    expect_burst(c, a);
+    wait_edge(last_write_edge(c, a));
+    target = edge_time(last_write_edge(c, a)) + 3.0 * sol_period + delta * RX_PERIOD;
+    #(target - 100.0 - $realtime);
+    b = edge_from(target);
+    burst_at(c, b);
+    read_time = 0.0;
+    if (frozen) begin
+      strobe_at(b + 12);
+      target = future_edge_time(b - 2) - REG_PERIOD;
+      while (reg_busy) begin
+        @(posedge clk_reg);
+      end
+      @(posedge clk_reg);
+      if ($realtime > target) fail("FREEZE write planned too late");
+      while ($realtime + REG_PERIOD <= target) begin
+        @(posedge clk_reg);
+      end
+      #(REG_DRIVE_NS);
+      reg_access(1'b1, CONFIG, config_word(c, 1'b1), data, 1'b1);
+      last_config_write = $realtime;
+      poll_loaded(read_time);
+    end
+    wait_edge(b);
+  endtask
+
+  task automatic run_freeze_bound();
+    longint  b;
+    realtime read_time;
+    realtime last;
+    int      c = CASE_FULL_P9;
+    int      captured = 0;
+    int      dropped = 0;
+    int      count;
+    int      delta = int'(pass_span() / RX_PERIOD) + 8;
+    int      early = -1;
+    int      late = -1;
+    int      first;
+    int      after;
+    freeze_bring_up();
+    write_config(c);
+    wait_loaded();
+
+    // Shortest accepted spacing, searched as in the workload run
+    for (int probe = 0; early < 0 || late < 0 || early - late > 1; probe++) begin
+      if (probe > 12) fail("the shortest burst spacing was not found in 12 pairs");
+      burst_pair(c, delta, 1'b0, b, read_time);
+      captured_after(c, b, count);
+      if (count == captured + 2) begin
+        expect_burst(c, b);
+        early = (early < 0 || delta < early) ? delta : early;
+      end else if (count == captured + 1) begin
+        dropped++;
+        late = delta > late ? delta : late;
+      end else begin
+        fail($sformatf("CAPTURED reads %0d after %0d accepted bursts", count, captured));
+      end
+      captured = count;
+      drain(8000.0, "spacing search");
+      if (early < 0) delta += 16;
+      else if (late < 0) delta -= 16;
+      else delta = (early + late + 1) / 2;
+    end
+    $display("shortest accepted spacing %0d clk_rx cycles after the passes start", early);
+    #(SNAPSHOT_NS);
+    reg_write(ERRORS, 32'h2);
+
+    // Burst B accepted just before the load, while A is solved
+    delta = early;
+    for (int attempt = 0; ; attempt++) begin
+      if (attempt > 3) fail("burst B was dropped in four tries at the shortest spacing");
+      first = strobes;
+      burst_pair(c, delta, 1'b1, b, read_time);
+      captured_after(c, b, count);
+      if (count == captured + 2) begin
+        expect_burst(c, b);
+        captured = count;
+        break;
+      end
+      $display("burst B at clk_rx edge %0d was dropped, trying one cycle later", b);
+      captured = count;
+      dropped++;
+      drain(8000.0, "burst A of a missed pair");
+      #(SNAPSHOT_NS);
+      reg_write(ERRORS, 32'h2);
+      write_loaded(config_word(c, 1'b0));
+      delta++;
+    end
+    $display("CONFIG_LOADED read 1 at %0.3f ns, %0d ns after the strobe of B", read_time,
+             int'(read_time - edge_time(b)));
+    drain(8000.0, "bursts A and B");
+
+    // A frozen burst on the free history, then no strobe up to a whole
+    // training after the bound
+    burst_soon(c, b);
+    while ($realtime < read_time + FREEZE_BOUND_NS + TRAINING_BUDGET * sol_period + 500.0) begin
+      @(posedge clk_rx);
+    end
+    after = 0;
+    last = read_time;
+    foreach (strobe_times[k]) begin
+      if (k >= first && strobe_times[k] > read_time) begin
+        after++;
+        last = strobe_times[k];
+      end
+    end
+    $display("%0d tap strobes after the CONFIG_LOADED read, the last %0.1f ns after it", after, last - read_time);
+    if (after > 2) fail($sformatf("%0d tap strobes after the FREEZE load", after));
+    if (after < 2) fail("the taps of burst A came before the CONFIG_LOADED read");
+    if (last - read_time > FREEZE_BOUND_NS) fail("last tap strobe more than 4 us after the FREEZE load");
+    #(SNAPSHOT_NS);
+    check_counters(captured, captured, dropped, "after the FREEZE load");
+    reg_check(ERRORS, 32'h0, "after the FREEZE load");
+  endtask
+
+  // ====================================================================
+  // Run: FREEZE writes swept over the strobe and the load
+  // ====================================================================
+  // The burst is either accepted and trained as without FREEZE, or ignored.
+  // It is never dropped, and the outcome changes once along the sweep.
+  task automatic outcome(int c, longint b, bit accepted_first, int step, inout int captured, inout int changes,
+                         inout bit previous, input string what);
+    int count;
+    bit taken;
+    captured_after(c, b, count);
+    if (count == captured + 1) begin
+      taken = 1'b1;
+      expect_burst(c, b);
+      captured = count;
+      $display("%s, step %0d: burst accepted", what, step);
+    end else if (count == captured) begin
+      taken = 1'b0;
+      $display("%s, step %0d: burst ignored", what, step);
+    end else begin
+      fail($sformatf("%s: CAPTURED reads %0d, %0d before", what, count, captured));
+    end
+    reg_check(DROPPED, 32'h0, what);
+    if (step > 0 && taken != previous) begin
+      changes++;
+      if (taken == accepted_first) fail({what, ": outcome changed back"});
+    end
+    previous = taken;
+    drain(6000.0, what);
+  endtask
+
+  task automatic run_freeze_timing();
+    longint      b;
+    longint      b2;
+    realtime     read_time;
+    logic [31:0] data;
+    int          c = CASE_S1_P63;
+    int          captured = 0;
+    int          changes;
+    bit          previous;
+    freeze_bring_up();
+    write_config(c);
+    wait_loaded();
+
+    // Load over the strobe, setting and clearing the bit, with the strobe
+    // moved one clk_rx cycle at a time across the arrival of the load
+    for (int setting = 1; setting >= 0; setting--) begin
+      changes = 0;
+      for (int k = -5; k <= 5; k++) begin
+        write_loaded(config_word(c, !setting));
+        @(posedge clk_reg);
+        b = first_edge_after($realtime + 2.0 * REG_PERIOD) + 1 + k;
+        burst_at(c, b);
+        #(REG_DRIVE_NS);
+        reg_access(1'b1, CONFIG, config_word(c, setting), data, 1'b1);
+        last_config_write = $realtime;
+        outcome(c, b, setting, k + 5, captured, changes, previous,
+                setting ? "FREEZE set over the strobe" : "FREEZE cleared over the strobe");
+      end
+      if (changes != 1) fail("the sweep over the strobe did not reach both outcomes");
+    end
+
+    // Write in each clk_reg cycle of a load in flight, with a burst 25 ns
+    // after the write and another during its capture or training
+    changes = 0;
+    for (int d = 2; d <= 11; d++) begin
+      write_loaded(config_word(c, 1'b0));
+      reg_write(SEED, case_seed(c));
+      repeat (d - 2) @(posedge clk_reg);
+      #(REG_DRIVE_NS);
+      b = edge_from($realtime + REG_PERIOD - REG_DRIVE_NS + 25.0);
+      burst_at(c, b);
+      reg_access(1'b1, CONFIG, config_word(c, 1'b1), data, 1'b1);
+      last_config_write = $realtime;
+      poll_loaded(read_time);
+      reg_check(CONFIG, config_word(c, 1'b1), "FREEZE over a load");
+      wait_edge(b + case_words(c));
+      burst_soon(c, b2);
+      outcome(c, b, 1'b1, d - 2, captured, changes, previous, "FREEZE written over a load");
+    end
+    if (changes != 1) fail("the sweep over the load did not reach both outcomes");
+
+    // Write in each clk_reg cycle of the load after an rx reset
+    for (int d = 0; d <= 9; d++) begin
+      write_loaded(config_word(c, 1'b0));
+      reset_pulse(1'b0, 1'b1, 1'b0);
+      @(posedge clk_reg);
+      repeat (d) @(posedge clk_reg);
+      #(REG_DRIVE_NS);
+      reg_access(1'b1, CONFIG, config_word(c, 1'b1), data, 1'b1);
+      last_config_write = $realtime;
+      wait_loaded();
+      idle_frozen_burst(c, "FREEZE written over the load after an rx reset");
+    end
+    #(SNAPSHOT_NS);
+    check_counters(0, captured, 0, "FREEZE sweeps");
+    reg_check(ERRORS, 32'h0, "FREEZE sweeps");
+  endtask
+
+  // ====================================================================
+  // Run: resets while frozen
+  // ====================================================================
+  task automatic run_freeze_resets();
+    longint      b;
+    logic [31:0] data;
+    freeze_bring_up();
+
+    // The load queued by a clk_reg reset carries the cleared bit
+    reg_write(CONFIG, config_word(CASE_DEFAULT, 1'b1));
+    wait_loaded();
+    idle_frozen_burst(CASE_DEFAULT, "burst before the reg reset");
+    reset_pulse(1'b0, 1'b0, 1'b1);
+    reg_check(CONFIG, 32'h0000_0001, "FREEZE after reg reset");
+    last_config_write = $realtime;
+    wait_loaded();
+    burst_soon(CASE_DEFAULT, b);
+    expect_burst(CASE_DEFAULT, b);
+    drain(6000.0, "burst after reg reset while frozen");
+
+    // A FREEZE write held across the reset meets the queued load and is
+    // sent in the load after it
+    reg_write(CONFIG, config_word(CASE_DEFAULT, 1'b1));
+    fork
+      reset_pulse(1'b0, 1'b0, 1'b1);
+    join_none
+    #(40.0);
+    reg_access(1'b1, CONFIG, config_word(CASE_DEFAULT, 1'b1), data, 1'b1);
+    last_config_write = $realtime;
+    reg_check(CONFIG, config_word(CASE_DEFAULT, 1'b1), "FREEZE written across reg reset");
+    wait_loaded();
+    idle_frozen_burst(CASE_DEFAULT, "FREEZE written across reg reset");
+    check_counters(1, 1, 0, "reg resets while frozen");
+
+    // After a clk_rx reset a strobe before the reload is dropped, and the
+    // reload brings FREEZE back
+    reset_pulse(1'b0, 1'b1, 1'b0);
+    strobe_at(rx_edges + 8);
+    wait_loaded();
+    reg_check(CONFIG, config_word(CASE_DEFAULT, 1'b1), "FREEZE after rx reset");
+    #(SNAPSHOT_NS);
+    check_counters(0, 1, 1, "strobe before the reload");
+    reg_check(ERRORS, 32'h2, "strobe before the reload");
+    reg_write(ERRORS, 32'h2);
+    idle_frozen_burst(CASE_DEFAULT, "burst after the reload");
+    check_counters(0, 1, 1, "burst after the reload");
+    reg_check(ERRORS, 32'h0, "burst after the reload");
+  endtask
+
+  // ====================================================================
+  // Run: training after FREEZE is cleared
+  // ====================================================================
+  task automatic run_freeze_clear();
+    longint b;
+    freeze_bring_up();
+    write_config(CASE_FULL_P33);
+    reg_write(CONFIG, config_word(CASE_FULL_P33, 1'b1));
+    wait_loaded();
+    idle_frozen_burst(CASE_FULL_P33, "burst before FREEZE is cleared");
+
+    // Cleared with the same fields, then with new ones
+    reg_write(CONFIG, config_word(CASE_FULL_P33, 1'b0));
+    wait_loaded();
+    burst_soon(CASE_FULL_P33, b);
+    expect_burst(CASE_FULL_P33, b, 1'b0, 1'b1);
+    drain(6000.0, "burst after FREEZE is cleared");
+    reg_write(CONFIG, config_word(CASE_FULL_P33, 1'b1));
+    wait_loaded();
+    idle_frozen_burst(CASE_FULL_P33, "burst frozen again");
+    write_config(CASE_S2_P40);
+    wait_loaded();
+    burst_soon(CASE_S2_P40, b);
+    expect_burst(CASE_S2_P40, b, 1'b0, 1'b1);
+    drain(6000.0, "burst after FREEZE is cleared with new fields");
+    #(10.0);
+    if (worst_cycles == 0 || worst_cycles > TRAINING_BUDGET) begin
+      fail($sformatf("training after FREEZE is cleared took %0d clk_sol cycles", worst_cycles));
+    end
+    #(SNAPSHOT_NS);
+    check_counters(2, 2, 0, "FREEZE cleared");
+    reg_check(ERRORS, 32'h0, "FREEZE cleared");
+  endtask
+
+  task automatic run_freeze();
+    run_freeze_registers();
+    run_freeze_burst();
+    run_freeze_bound();
+    run_freeze_timing();
+    run_freeze_resets();
+    run_freeze_clear();
+    finish_run();
+  endtask
+
+  // ====================================================================
   // Run selection
   // ====================================================================
   initial begin
@@ -1403,6 +1873,13 @@
       "sweep_sol": run_sweep_sol();
       "sweep_rx":  run_sweep_rx();
       "sweep_reg": run_sweep_reg();
+      "freeze":    run_freeze();
+      "freeze_registers": begin run_freeze_registers(); finish_run(); end
+      "freeze_burst":     begin run_freeze_burst(); finish_run(); end
+      "freeze_bound":     begin run_freeze_bound(); finish_run(); end
+      "freeze_timing":    begin run_freeze_timing(); finish_run(); end
+      "freeze_resets":    begin run_freeze_resets(); finish_run(); end
+      "freeze_clear":     begin run_freeze_clear(); finish_run(); end
       default:     fail({"unknown run ", test});
     endcase
   end
