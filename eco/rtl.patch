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
--- a/rtl/vnle_regs.sv
+++ b/rtl/vnle_regs.sv
@@ -15,7 +15,7 @@
 
   input  logic        rx_ready,
   output logic        cfg_req,
-  output logic [44:0] cfg_data,
+  output logic [45:0] cfg_data,
   input  logic        cfg_ack,
 
   output logic        rx_snap_req,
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
 
@@ -289,7 +292,7 @@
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
@@ -66,7 +66,7 @@
   // ----------------------------------------------------------------------
   logic         rx_ready;
   logic         cfg_req;
-  logic [44:0]  cfg_data;
+  logic [45:0]  cfg_data;
   logic         cfg_ack;
   logic         rx_snap_req;
   logic         rx_snap_ack;
