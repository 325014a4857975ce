--- a/tests/infra/tb_regs.sv
+++ b/tests/infra/tb_regs.sv
@@ -108,14 +108,15 @@
   logic [31:0] reg_rdata;
   logic        rx_ready;
   logic        cfg_req;
-  logic [44:0] cfg_data;
+  logic [45:0] cfg_data;
   logic        cfg_ack;
   logic        rx_snap_req;
   logic        rx_snap_ack;
   logic [34:0] rx_snap_data;
   logic        sol_snap_req;
   logic        sol_snap_ack;
-  logic [32:0] sol_snap_data;
+  logic [33:0] sol_snap_data;
+  logic        sol_first_pending;
 
   vnle_regs u_dut (
     .clk           (clk_reg),
@@ -143,7 +144,7 @@
   // ======================================================================
   logic        cfg_req_rx;
   logic        rx_snap_req_rx;
-  logic [44:0] rx_config;
+  logic [45:0] rx_config;
   logic        rx_cfg_valid;
   logic        rx_full      = 1'b0;
   logic        rx_capturing = 1'b0;
@@ -232,13 +233,22 @@
       sol_trained  = '0;
       sol_solving  = 1'b0;
     end else if (sol_snap_req_sol && !sol_snap_ack) begin
-      sol_snap_data <= {sol_solving, sol_singular, sol_trained};
+      sol_snap_data <= {sol_first_pending, sol_solving, sol_singular, sol_trained};
       sol_snap_ack  <= 1'b1;
     end else if (!sol_snap_req_sol) begin
       sol_snap_ack <= 1'b0;
     end
   end
 
+  // First snapshot after a clk_sol reset, as the pass controller marks it
+  always @(posedge clk_sol) begin
+    if (!rst_sol_n) begin
+      sol_first_pending <= 1'b1;
+    end else if (sol_snap_req_sol && !sol_snap_ack) begin
+      sol_first_pending <= 1'b0;
+    end
+  end
+
   // ======================================================================
   // Register port protocol monitor
   // ======================================================================
@@ -327,21 +337,23 @@
   // ======================================================================
   logic [1:0]  stride_expected;
   logic [5:0]  phase_expected;
+  logic        freeze_expected;
   logic [14:0] seed_expected;
   logic [21:0] loading_expected;
 
   task automatic expect_reset_config();
     stride_expected  = 2'd1;
     phase_expected   = 6'd0;
+    freeze_expected  = 1'b0;
     seed_expected    = 15'h7FFF;
     loading_expected = 22'd1024;
   endtask
 
   task automatic check_config(input string label);
-    check_reg(CONFIG, {18'd0, phase_expected, 6'd0, stride_expected}, label);
+    check_reg(CONFIG, {15'd0, freeze_expected, 2'd0, phase_expected, 6'd0, stride_expected}, label);
     check_reg(SEED, {17'd0, seed_expected}, label);
     check_reg(LOADING, {10'd0, loading_expected}, label);
-    if (rx_config !== {loading_expected, seed_expected, phase_expected, stride_expected}) begin
+    if (rx_config !== {freeze_expected, loading_expected, seed_expected, phase_expected, stride_expected}) begin
       fail($sformatf("%s: clk_rx holds %h", label, rx_config));
     end
     check_reg(STATUS, {28'd0, sol_solving, rx_full, rx_capturing, 1'b1}, label);
@@ -349,6 +361,7 @@
 
   int  rx_snap_loads   = 0;
   int  sol_snap_loads  = 0;
+  int  sol_first_loads = 0;
   int  rx_loads_start;
   int  sol_loads_start;
   real rx_snap_period;
@@ -361,6 +374,9 @@
     if (u_dut.sol_snap_load === 1'b1) begin
       sol_snap_loads++;
     end
+    if (u_dut.sol_snap_load === 1'b1 && sol_snap_data[33] === 1'b1) begin
+      sol_first_loads++;
+    end
   end
 
   int loaded_seen  = 0;
@@ -370,7 +386,7 @@
   task automatic check_loaded_sound(input string label);
     logic [31:0] value;
     access(1'b0, STATUS, 32'd0, value);
-    if (value[0] && rx_config !== {loading_expected, seed_expected, phase_expected, stride_expected}) begin
+    if (value[0] && rx_config !== {freeze_expected, loading_expected, seed_expected, phase_expected, stride_expected}) begin
       fail($sformatf("%s: CONFIG_LOADED set while clk_rx holds %h", label, rx_config));
     end
     if (value[0]) begin
@@ -384,6 +400,17 @@
   localparam int DOMAIN_RX  = 1;
   localparam int DOMAIN_SOL = 2;
 
+  function automatic string domain_names(input logic [2:0] domains);
+    string names [3] = '{"reg", "rx", "sol"};
+    string joined    = "";
+    foreach (names[i]) begin
+      if (domains[i]) begin
+        joined = (joined == "") ? names[i] : {joined, "+", names[i]};
+      end
+    end
+    return joined;
+  endfunction
+
   task automatic pulse_reset(input int domain, input int length);
     case (domain)
       DOMAIN_REG: rst_reg_port_n = 1'b0;
@@ -403,6 +430,7 @@
   // ======================================================================
   logic [31:0] value;
   int          loads_before;
+  int          first_loads_before;
   int          lengths [2];
   logic [31:0] loading_writes [8] = '{32'd0, 32'd1, 32'd63, 32'd64, 32'd65, 32'h0040_0000, 32'hFFFF_FFFF, 32'h003F_FFC0};
   logic [7:0]  unlisted [8] = '{8'h01, 8'h02, 8'h03, 8'h0D, 8'h20, 8'h24, 8'h80, 8'hFC};
@@ -440,6 +468,7 @@
     write_reg(CONFIG, 32'hFFFF_FFFF);
     stride_expected = 2'd3;
     phase_expected  = 6'd63;
+    freeze_expected = 1'b1;
     settle();
     check_reg(STATUS, 32'd0, "write while rx is in reset");
     rst_rx_port_n = 1'b1;
@@ -448,6 +477,7 @@
     write_reg(CONFIG, 32'h0000_2A00);
     stride_expected = 2'd0;
     phase_expected  = 6'd42;
+    freeze_expected = 1'b0;
     write_reg(SEED, 32'hFFFF_FFFF);
     seed_expected = 15'h7FFF;
     settle();
@@ -538,6 +568,101 @@
     check_reg(ERRORS, 32'h2, "drop right after an rx reset");
     write_reg(ERRORS, 32'h2);
 
+    // Dropped count wraps from 0xFFFF to 0
+    rx_dropped = 16'hFFFE;
+    settle();
+    rx_dropped = 16'hFFFF;
+    settle();
+    check_reg(DROPPED, 32'h0000_FFFF, "dropped count at 0xFFFF");
+    check_reg(ERRORS, 32'h2, "dropped count rose to 0xFFFF");
+    write_reg(ERRORS, 32'h2);
+    check_reg(ERRORS, 32'h0, "dropped cleared before the wrap");
+    rx_dropped = 16'h0000;
+    settle();
+    check_reg(DROPPED, 32'd0, "dropped count after the wrap");
+    check_reg(ERRORS, 32'h2, "dropped count wrapped to 0");
+    write_reg(ERRORS, 32'h2);
+    settle();
+    check_reg(ERRORS, 32'h0, "dropped count held at 0 after the wrap");
+
+    // Singular count wraps from 0xFFFF to 0
+    sol_singular = 16'hFFFE;
+    settle();
+    sol_singular = 16'hFFFF;
+    settle();
+    check_reg(ERRORS, 32'h1, "singular count rose to 0xFFFF");
+    write_reg(ERRORS, 32'h1);
+    check_reg(ERRORS, 32'h0, "singular cleared before the wrap");
+    sol_singular = 16'h0000;
+    settle();
+    check_reg(ERRORS, 32'h1, "singular count wrapped to 0");
+    write_reg(ERRORS, 32'h1);
+    settle();
+    check_reg(ERRORS, 32'h0, "singular count held at 0 after the wrap");
+
+    // A clk_sol reset from a singular count of 0xFFFF
+    sol_singular = 16'hFFFF;
+    settle();
+    write_reg(ERRORS, 32'h1);
+    if (u_dut.sol_singular !== 16'hFFFF) begin
+      fail($sformatf("singular copy %h before the sol reset", u_dut.sol_singular));
+    end
+    first_loads_before = sol_first_loads;
+    pulse_reset(DOMAIN_SOL, RESET_SPEC);
+    settle();
+    check_reg(ERRORS, 32'h0, "sol reset from a singular count of 0xFFFF");
+    if (sol_first_loads == first_loads_before) begin
+      fail("no snapshot marked first after the sol reset");
+    end
+    if (u_dut.sol_singular !== 16'd0) begin
+      fail($sformatf("singular copy %h after the sol reset", u_dut.sol_singular));
+    end
+    if (sol_first_pending !== 1'b0 || sol_snap_data[33] !== 1'b0) begin
+      fail("snapshots still marked first after the first one");
+    end
+    sol_singular = 16'd1;
+    settle();
+    check_reg(ERRORS, 32'h1, "first singular solve after a sol reset");
+    write_reg(ERRORS, 32'h1);
+
+    // A clk_rx reset from a dropped count of 0xFFFF
+    rx_dropped = 16'hFFFF;
+    settle();
+    write_reg(ERRORS, 32'h2);
+    rst_rx_port_n = 1'b0;
+    settle();
+    check_reg(DROPPED, 32'd0, "dropped while rx is in reset");
+    check_reg(ERRORS, 32'h0, "errors while rx is in reset");
+    rst_rx_port_n = 1'b1;
+    settle();
+    check_reg(DROPPED, 32'd0, "dropped after an rx reset from 0xFFFF");
+    check_reg(ERRORS, 32'h0, "rx reset from a dropped count of 0xFFFF");
+    check_config("rx reset from a dropped count of 0xFFFF");
+    rx_dropped = 16'd1;
+    settle();
+    check_reg(ERRORS, 32'h2, "first drop after an rx reset");
+    write_reg(ERRORS, 32'h2);
+
+    // Far-side reset in each clk_reg cycle of a snapshot, from counts of 0xFFFF
+    for (int domain = DOMAIN_RX; domain <= DOMAIN_SOL; domain++) begin
+      for (int k = 0; k < 12; k++) begin
+        rx_dropped   = 16'hFFFF;
+        sol_singular = 16'hFFFF;
+        settle();
+        write_reg(ERRORS, 32'h3);
+        do begin
+          @(posedge clk_reg);
+        end while (!(domain == DOMAIN_RX ? u_dut.rx_snap_load : u_dut.sol_snap_load));
+        repeat (k) @(posedge clk_reg);
+        #($urandom_range(0, REG_PERIOD - 1));
+        pulse_reset(domain, lengths[k % 2]);
+        settle();
+        check_reg(ERRORS, 32'h0, $sformatf("%s reset %0d cycles after a snapshot", domain_names(3'(1 << domain)), k));
+      end
+    end
+    settle();
+    check_config("far-side resets after a snapshot");
+
     // A write while a load is in flight sends one more load
     loads_before = cfg_loads;
     write_reg(CONFIG, 32'h0000_0502);
@@ -581,6 +706,7 @@
           write_reg(CONFIG, data);
           stride_expected = data[1:0];
           phase_expected  = data[13:8];
+          freeze_expected = data[16];
         end
         1: begin
           write_reg(SEED, data);
@@ -679,6 +805,48 @@
       check_reg(ERRORS, 32'd0, "errors after all resets");
     end
 
+    // Every set of resets, from non-zero counts and at random points. A count
+    // whose domain is reset starts at 0xFFFF, where its return to 0 would look
+    // like a wrap.
+    for (int domains = 1; domains < 8; domains++) begin
+      repeat (8) begin
+        int length;
+        length       = lengths[$urandom_range(0, 1)];
+        rx_dropped   = domains[DOMAIN_RX] ? 16'hFFFF : 16'($urandom_range(1, 16'hFFFE));
+        sol_singular = domains[DOMAIN_SOL] ? 16'hFFFF : 16'($urandom_range(1, 16'hFFFE));
+        settle();
+        write_reg(ERRORS, 32'h3);
+        repeat ($urandom_range(0, 6)) @(posedge clk_reg);
+        fork
+          if (domains[DOMAIN_REG]) begin
+            #($urandom_range(0, 20000));
+            pulse_reset(DOMAIN_REG, length);
+          end
+          if (domains[DOMAIN_RX]) begin
+            #($urandom_range(0, 20000));
+            pulse_reset(DOMAIN_RX, length);
+          end
+          if (domains[DOMAIN_SOL]) begin
+            #($urandom_range(0, 20000));
+            pulse_reset(DOMAIN_SOL, length);
+          end
+        join
+        if (domains[DOMAIN_REG]) begin
+          expect_reset_config();
+        end
+        settle();
+        check_config($sformatf("resets %s", domain_names(3'(domains))));
+        check_reg(ERRORS, 32'd0, $sformatf("errors after resets %s", domain_names(3'(domains))));
+
+        // Later counts compare against the copies the resets left
+        rx_dropped   = rx_dropped + 16'd1;
+        sol_singular = sol_singular + 16'd1;
+        settle();
+        check_reg(ERRORS, 32'h3, $sformatf("counts rose after resets %s", domain_names(3'(domains))));
+        write_reg(ERRORS, 32'h3);
+      end
+    end
+
     $display("RESULT regs slow_clocks=%0d accesses=%0d cfg_loads=%0d status_loaded=%0d status_loading=%0d snapshot_period_ns rx=%0.1f sol=%0.1f",
              slow_clocks, accesses, cfg_loads, loaded_seen, loading_seen, rx_snap_period, sol_snap_period);
     if (errors == 0) begin
--- a/tests/engine/tb_engine.sv
+++ b/tests/engine/tb_engine.sv
@@ -102,7 +102,7 @@
   logic                  solver_singular;
   logic                  snap_req;
   logic                  snap_ack;
-  logic [32:0]           snap_data;
+  logic [33:0]           snap_data;
 
   vnle_regressor #(
     .GROUPS (GROUPS)
@@ -460,6 +460,20 @@
     snap_ack_reg  <= snap_ack_meta;
   end
 
+  // Only the first snapshot after a clk_sol reset is flagged
+  int   resets_seen     = 0;
+  int   first_snapshots = 0;
+  logic reset_before    = 1'b0;
+  logic first_expected  = 1'b0;
+
+  always @(posedge clk_sol) begin
+    if (!rst_n) begin
+      if (!reset_before) resets_seen++;
+      first_expected = 1'b1;
+    end
+    reset_before = !rst_n;
+  end
+
   task automatic snapshot(input logic solving_expected);
     @(posedge clk_reg);
     snap_req <= 1'b1;
@@ -467,6 +481,10 @@
     if (snap_data[15:0] !== 16'(trained_tb))      fail("snapshot trained count");
     if (snap_data[31:16] !== 16'(singular_tb))    fail("snapshot singular count");
     if (snap_data[32] !== solving_expected)       fail("snapshot solving flag");
+    if (snap_data[33] !== first_expected)         fail($sformatf("snapshot first flag %b, expected %b",
+                                                                 snap_data[33], first_expected));
+    if (snap_data[33] === 1'b1)                   first_snapshots++;
+    first_expected = 1'b0;
     @(posedge clk_reg);
     snap_req <= 1'b0;
     wait (!snap_ack_reg);
@@ -507,6 +525,8 @@
         rst_n <= 1'b0;
         repeat (16) @(posedge clk_sol);
         rst_n <= 1'b1;
+        snapshot(1'b0);
+        snapshot(1'b0);
         aborted++;
       end
       begin
@@ -518,6 +538,9 @@
         rst_n <= 1'b0;
         repeat (16) @(posedge clk_sol);
         rst_n <= 1'b1;
+        repeat (30) @(posedge clk_sol);
+        snapshot(1'b0);
+        snapshot(1'b0);
         aborted++;
       end
       begin
@@ -538,8 +561,10 @@
     repeat (20) @(posedge clk_sol);
 
     if (dones != BURSTS - 2) fail("done count differs from the trained bursts");
-    $display("LANES %0d passes %0d bursts checked %0d solves done %0d",
-             LANES, PASSES, checked, dones);
+    if (first_snapshots != resets_seen) fail($sformatf("%0d snapshots flagged first after %0d clk_sol resets",
+                                                       first_snapshots, resets_seen));
+    $display("LANES %0d passes %0d bursts checked %0d solves done %0d resets %0d first snapshots %0d",
+             LANES, PASSES, checked, dones, resets_seen, first_snapshots);
     $display("FIGURE start_cycles %0d", start_figure);
     if (errors == 0) $display("PASS tb_engine LANES=%0d", LANES);
     else $display("FAIL tb_engine LANES=%0d errors=%0d", LANES, errors);
