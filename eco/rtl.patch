--- a/rtl/top/cfg_cdc.sv
+++ b/rtl/top/cfg_cdc.sv
@@ -33,6 +33,7 @@
   output logic [2:0]  cfg_prot,
   output logic [3:0]  cfg_id,
   output logic        cfg_err_clear,
+  output logic        cfg_loading,
 
   input  logic        st_busy,
   input  logic [15:0] st_tile_count,
@@ -131,6 +132,9 @@
 
   assign config_take = config_req_gpu & !config_ack;
 
+  // high in the cycle before the edge at which a copy loads the shadows
+  assign cfg_loading = config_take;
+
   always_ff @(posedge gpu_clk) begin
     if (!gpu_rst_n)
       config_ack <= 1'b1;
--- a/rtl/top/dione_rop.sv
+++ b/rtl/top/dione_rop.sv
@@ -177,6 +177,7 @@
   logic [2:0]        cfg_prot;
   logic [3:0]        cfg_id;
   logic              cfg_err_clear;
+  logic              cfg_loading;
   logic              st_busy;
   logic [15:0]       st_tile_count;
   logic              st_err_valid;
@@ -304,6 +305,7 @@
     .cfg_prot           (cfg_prot),
     .cfg_id             (cfg_id),
     .cfg_err_clear      (cfg_err_clear),
+    .cfg_loading        (cfg_loading),
     .st_busy            (st_busy),
     .st_tile_count      (st_tile_count),
     .st_err_valid       (st_err_valid),
@@ -447,6 +449,7 @@
     .cfg_prot             (cfg_prot),
     .cfg_id               (cfg_id),
     .cfg_err_clear        (cfg_err_clear),
+    .cfg_loading          (cfg_loading),
     .st_busy              (st_busy),
     .st_tile_count        (st_tile_count),
     .st_err_valid         (st_err_valid),
--- a/rtl/top/tile_seq.sv
+++ b/rtl/top/tile_seq.sv
@@ -41,6 +41,7 @@
   input  logic [2:0]  cfg_prot,
   input  logic [3:0]  cfg_id,
   input  logic        cfg_err_clear,
+  input  logic        cfg_loading,
 
   output logic        st_busy,
   output logic [15:0] st_tile_count,
@@ -286,7 +287,9 @@
       bin_tile_ready <= 1'b0;
       bin_done_valid <= 1'b0;
     end else begin
-      bin_tile_ready <= rst_in_n & (state_next == WAIT_DESCRIPTOR) & cfg_synced & cfg_enable & (reports_waiting_next < 4'd2) & (tiles_held_next < 4'(TILE_SLOTS));
+      // Ready stays low in the cycle after an edge at which a configuration copy loads, so that
+      // a descriptor is taken only under a copy whose enable the flop has seen.
+      bin_tile_ready <= rst_in_n & (state_next == WAIT_DESCRIPTOR) & cfg_synced & cfg_enable & ~cfg_loading & (reports_waiting_next < 4'd2) & (tiles_held_next < 4'(TILE_SLOTS));
       bin_done_valid <= rst_in_n & (reports_waiting_next != '0);
     end
   end
