--- a/rtl/top/cfg_cdc.sv
+++ b/rtl/top/cfg_cdc.sv
@@ -34,6 +34,7 @@
   output logic [3:0]  cfg_id,
   output logic        cfg_err_clear,
   output logic        cfg_loading,
+  output logic        cfg_current,
 
   input  logic        st_busy,
   input  logic [15:0] st_tile_count,
@@ -95,7 +96,8 @@
     .q     (config_ack_fab)
   );
 
-  assign config_load = fab_rst_n & !config_req & !config_ack_fab;
+  // The port term keeps the edge that first samples a fabric reset from loading the registers of before it.
+  assign config_load = fab_rst_in_n & fab_rst_n & !config_req & !config_ack_fab;
 
   always_ff @(posedge fab_clk) begin
     if (!fab_rst_n)
@@ -167,6 +169,29 @@
     end
   end
 
+  // fabric reset, seen in gpu_clk
+  logic fab_rst_gpu_n;
+
+  rop_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_fab_rst_sync (
+    .clk   (gpu_clk),
+    .rst_n (gpu_rst_n),
+    .d     (fab_rst_n),
+    .q     (fab_rst_gpu_n)
+  );
+
+  // A copy taken before a fabric reset ends was made before it, so its enable counts only from the
+  // next copy taken after the reset.
+  logic config_current;
+
+  always_ff @(posedge gpu_clk) begin
+    if (!gpu_rst_n || !fab_rst_gpu_n)
+      config_current <= 1'b0;
+    else if (config_take)
+      config_current <= 1'b1;
+  end
+
+  assign cfg_current = config_current;
+
   always_ff @(posedge gpu_clk) begin
     if (!gpu_rst_n)
       cfg_err_clear <= 1'b0;
--- a/rtl/top/dione_rop.sv
+++ b/rtl/top/dione_rop.sv
@@ -178,6 +178,7 @@
   logic [3:0]        cfg_id;
   logic              cfg_err_clear;
   logic              cfg_loading;
+  logic              cfg_current;
   logic              st_busy;
   logic [15:0]       st_tile_count;
   logic              st_err_valid;
@@ -306,6 +307,7 @@
     .cfg_id             (cfg_id),
     .cfg_err_clear      (cfg_err_clear),
     .cfg_loading        (cfg_loading),
+    .cfg_current        (cfg_current),
     .st_busy            (st_busy),
     .st_tile_count      (st_tile_count),
     .st_err_valid       (st_err_valid),
@@ -450,6 +452,7 @@
     .cfg_id               (cfg_id),
     .cfg_err_clear        (cfg_err_clear),
     .cfg_loading          (cfg_loading),
+    .cfg_current          (cfg_current),
     .st_busy              (st_busy),
     .st_tile_count        (st_tile_count),
     .st_err_valid         (st_err_valid),
--- a/rtl/top/tile_seq.sv
+++ b/rtl/top/tile_seq.sv
@@ -42,6 +42,7 @@
   input  logic [3:0]  cfg_id,
   input  logic        cfg_err_clear,
   input  logic        cfg_loading,
+  input  logic        cfg_current,
 
   output logic        st_busy,
   output logic [15:0] st_tile_count,
@@ -289,7 +290,7 @@
     end else begin
       // Ready stays low in the cycle after an edge at which a configuration copy loads, so that
       // a descriptor is taken only under a copy whose enable the flop has seen.
-      bin_tile_ready <= rst_in_n & (state_next == WAIT_DESCRIPTOR) & cfg_synced & cfg_enable & ~cfg_loading & (reports_waiting_next < 4'd2) & (tiles_held_next < 4'(TILE_SLOTS));
+      bin_tile_ready <= rst_in_n & (state_next == WAIT_DESCRIPTOR) & cfg_synced & cfg_enable & cfg_current & ~cfg_loading & (reports_waiting_next < 4'd2) & (tiles_held_next < 4'(TILE_SLOTS));
       bin_done_valid <= rst_in_n & (reports_waiting_next != '0);
     end
   end
