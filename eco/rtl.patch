--- a/rtl/vnle_capture.sv
+++ b/rtl/vnle_capture.sv
@@ -12,7 +12,7 @@
 
   output logic         rx_ready,
   input  logic         cfg_req,
-  input  logic [44:0]  cfg_data,
+  input  logic [45:0]  cfg_data,
   output logic         cfg_ack,
 
   output logic [1:0]   hist_wen,
@@ -84,6 +84,7 @@
   logic [5:0]  cfg_phase;
   logic [14:0] cfg_seed;
   logic [21:0] cfg_loading;
+  logic        cfg_freeze;
 
   assign cfg_load = rst_n && cfg_req_sync && !cfg_ack;
 
@@ -108,6 +109,7 @@
       cfg_phase   <= cfg_data[7:2];
       cfg_seed    <= cfg_data[22:8];
       cfg_loading <= cfg_data[44:23];
+      cfg_freeze  <= cfg_data[45];
     end
   end
 
@@ -123,6 +125,7 @@
   logic       burst;
   logic       accept;
   logic       drop;
+  logic       ignore;
   logic       last_write;
 
   always_ff @(posedge clk) begin
@@ -132,8 +135,10 @@
       burst <= rx_burst;
   end
 
-  assign accept     = burst && cfg_valid && (state == FREE);
-  assign drop       = burst && !accept;
+  // A frozen working copy ignores the strobe, in any state.
+  assign ignore     = burst && cfg_valid && cfg_freeze;
+  assign accept     = burst && cfg_valid && !cfg_freeze && (state == FREE);
+  assign drop       = burst && !accept && !ignore;
   assign last_write = hist_wen[1] && (hist_waddr == 7'h7f);
 
   // Reset leaves the history waiting for owned low, because clk_sol may
--- a/rtl/vnle_pass_ctrl.sv
+++ b/rtl/vnle_pass_ctrl.sv
@@ -38,7 +38,7 @@
 
   input  logic               snap_req,
   output logic               snap_ack,
-  output logic [32:0]        snap_data
+  output logic [33:0]        snap_data
 );
 
   localparam int ENTRIES     = 189;
@@ -419,9 +419,22 @@
     end
   end
 
+  // first_pending is 1 from a reset until the next snapshot is taken, and
+  // that snapshot carries it, so clk_reg fills its singular copy from the
+  // counts that the reset returned to 0 without comparing them.
+  logic first_pending;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      first_pending <= 1'b1;
+    end else if (snap_req_synced && !snap_ack) begin
+      first_pending <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (snap_req_synced && !snap_ack) begin
-      snap_data <= {solving, singular_count, trained};
+      snap_data <= {first_pending, solving, singular_count, trained};
     end
   end
 
--- a/rtl/vnle_regs.sv
+++ b/rtl/vnle_regs.sv
@@ -15,7 +15,7 @@
 
   input  logic        rx_ready,
   output logic        cfg_req,
-  output logic [44:0] cfg_data,
+  output logic [45:0] cfg_data,
   input  logic        cfg_ack,
 
   output logic        rx_snap_req,
@@ -23,7 +23,7 @@
   input  logic [34:0] rx_snap_data,
   output logic        sol_snap_req,
   input  logic        sol_snap_ack,
-  input  logic [32:0] sol_snap_data
+  input  logic [33:0] sol_snap_data
 );
 
   localparam logic [7:0]  ADDR_CONFIG   = 8'h00;
@@ -93,6 +93,7 @@
   logic [5:0]  phase;
   logic [14:0] seed;
   logic [21:0] loading;
+  logic        freeze;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -100,10 +101,12 @@
       phase   <= 6'd0;
       seed    <= 15'h7FFF;
       loading <= 22'd1024;
+      freeze  <= 1'b0;
     end else begin
       if (write_config) begin
         stride <= reg_wdata[1:0];
         phase  <= reg_wdata[13:8];
+        freeze <= reg_wdata[16];
       end
 
       if (write_seed) begin
@@ -153,7 +156,7 @@
 
   always_ff @(posedge clk) begin
     if (cfg_load) begin
-      cfg_data <= {loading, seed, phase, stride};
+      cfg_data <= {freeze, loading, seed, phase, stride};
     end
   end
 
@@ -200,13 +203,16 @@
   logic        dropped_event;
   logic        singular_event;
 
-  // While rx_ready is low the clk_rx domain is in reset and its counters are 0.
-  // The copy follows at once, so the first snapshot after that reset is
-  // compared against 0 and a drop during the configuration reload is flagged.
-  // The first snapshot after a clk_reg reset only fills the copy, because the
-  // far counts are older than the reset.
-  assign dropped_changed  = (rx_snap_data[31:16] != rx_dropped) & (rx_snap_data[31:16] != 16'd0);
-  assign singular_changed = (sol_snap_data[31:16] != sol_singular) & (sol_snap_data[31:16] != 16'd0);
+  // Every change of a count from the copy is an event, the wrap from
+  // 0xFFFF to 0 included. A reset that returns a far count to 0 is not:
+  // the clk_rx copy is held at 0 while rx_ready is low, and the first sol
+  // snapshot after a clk_sol reset, marked by bit 33, only fills its copy.
+  // As the clk_rx copy follows rx_ready at once, the first snapshot after
+  // that reset is compared against 0 and a drop during the configuration
+  // reload is flagged. The first snapshot after a clk_reg reset only fills
+  // the copy, because the far counts are older than the reset.
+  assign dropped_changed  = rx_snap_data[31:16] != rx_dropped;
+  assign singular_changed = (sol_snap_data[31:16] != sol_singular) & ~sol_snap_data[33];
   assign dropped_event    = rx_snap_seen & rx_snap_load & dropped_changed;
   assign singular_event   = sol_snap_seen & sol_snap_load & singular_changed;
 
@@ -289,7 +295,7 @@
   always_comb begin
     read_value = 32'd0;
     case (reg_addr)
-      ADDR_CONFIG:   read_value = {18'd0, phase, 6'd0, stride};
+      ADDR_CONFIG:   read_value = {15'd0, freeze, 2'd0, phase, 6'd0, stride};
       ADDR_SEED:     read_value = {17'd0, seed};
       ADDR_LOADING:  read_value = {10'd0, loading};
       ADDR_STATUS:   read_value = {28'd0, sol_solving, rx_full, rx_capturing, config_loaded};
--- a/rtl/vnle_trainer.sv
+++ b/rtl/vnle_trainer.sv
@@ -66,14 +66,14 @@
   // ----------------------------------------------------------------------
   logic         rx_ready;
   logic         cfg_req;
-  logic [44:0]  cfg_data;
+  logic [45:0]  cfg_data;
   logic         cfg_ack;
   logic         rx_snap_req;
   logic         rx_snap_ack;
   logic [34:0]  rx_snap_data;
   logic         sol_snap_req;
   logic         sol_snap_ack;
-  logic [32:0]  sol_snap_data;
+  logic [33:0]  sol_snap_data;
   logic         full;
   logic         owned;
   logic [21:0]  loading_held;
