--- a/tb/axi_slave_model.sv
+++ b/tb/axi_slave_model.sv
@@ -50,9 +50,12 @@
     waiting = 0;
   end
 
+  // The kind is drawn even when DECERR is forced, so that the draws after it stay as they were.
   function automatic logic [1:0] pick_response();
+    logic [1:0] resp;
     if ($urandom_range(99) < error_pct) begin
-      return $urandom_range(1) ? 2'b10 : 2'b11;
+      resp = $urandom_range(1) ? 2'b10 : 2'b11;
+      return decerr_only ? 2'b11 : resp;
     end
     return $urandom_range(3) == 0 ? 2'b01 : 2'b00;
   endfunction
--- a/tb/dione_rop_tb.sv
+++ b/tb/dione_rop_tb.sv
@@ -253,6 +253,7 @@
         end
         waiting_at_take[tiles_started] = waiting;
         last_take_edge = now_edge();
+        last_take_time = $realtime;
         if (tiles_started >= 2 && headers_sent < tiles_started - 1) begin
           fail($sformatf("tile %0d started before the header of tile %0d was sent", tiles_started, tiles_started - 2));
         end
--- a/tb/rop_bench.svh
+++ b/tb/rop_bench.svh
@@ -3,6 +3,9 @@
 
     virtual rop_tb_if vif;
 
+    // first fab_clk edge that sampled the last fabric reset
+    realtime fab_reset_sampled;
+
     function new(virtual rop_tb_if bench_if);
       vif = bench_if;
     endfunction
@@ -152,7 +155,9 @@
       vif.fab_rst_n <= 1'b0;
       vif.ahb_hsel <= 1'b0;
       vif.ahb_htrans <= 2'b00;
-      repeat (edges) @(posedge vif.fab_clk);
+      @(posedge vif.fab_clk);
+      fab_reset_sampled = $realtime;
+      repeat (edges - 1) @(posedge vif.fab_clk);
       vif.fab_rst_n <= 1'b1;
       @(posedge vif.fab_clk);
       fab_regs.reset();
@@ -167,6 +172,26 @@
       join
     endtask
 
+    // gpu_clk period as simulated, after the time precision has rounded its half periods
+    task measure_period(output realtime period);
+      realtime start;
+      @(posedge vif.gpu_clk);
+      start = $realtime;
+      @(posedge vif.gpu_clk);
+      period = $realtime - start;
+    endtask
+
+    // Last time at which a descriptor may be taken after the first fab_clk edge that samples fab_rst_n
+    // low, until CTRL.enable is written again. Half a picosecond absorbs the rounding of the sum.
+    function realtime take_bound(realtime sampled, realtime period);
+      return sampled + 5.0 * period + 0.0005;
+    endfunction
+
+    // gpu_clk edge of the last take, counted from that fab_clk edge
+    function int take_cycle(realtime sampled, realtime period);
+      return int'($ceil((last_take_time - sampled) / period - 0.0001));
+    endfunction
+
     // waiting
     task wait_done(int count, int limit);
       longint start;
@@ -720,13 +745,18 @@
       ahb_write(REG_CTRL, 32'd3);
       check_status("err_clear");
       ahb_expect(REG_CTRL, 32'd1, "err_clear reads 0");
+
+      // Force DECERR on the tile after the clear, so that ERROR must hold both bits of the code.
       error_pct = 100;
+      decerr_only = 1;
       queue_random_tile(7, 3, 100, 0, 0);
       wait_done(10, 6000);
       error_pct = 0;
+      decerr_only = 0;
       queue_random_tile(8, 3, 100, 0, 0);
       wait_done(11, 6000);
       check_status("errors after clear");
+      ahb_expect(REG_ERROR, 32'h0003_0707, "ERROR after a DECERR on tile (7,3)");
     endtask
 
     // one address phase driven by hand, for transfers that must not be taken
@@ -1019,6 +1049,175 @@
       check_status("reset_both");
     endtask
 
+    // fabric reset held long while the binner offers descriptors back to back
+    task test_reset_fab_held();
+      realtime period;
+      realtime sampled;
+      int started;
+      int released;
+      int latest;
+      configure_default();
+      measure_period(period);
+      wait_fab(COPY_CYCLES);
+      for (int t = 0; t < 2; t++) begin
+        push_descriptor(t, 12);
+        push_tile_end();
+      end
+      wait_done(2, 4000);
+      wait_ready(400, "after the first two tiles");
+
+      // Assert after an edge, so that the next edge is the first to sample it, and offer the other four
+      // descriptors from that edge on. The sequencer and the encoders are idle, so only the reset can
+      // hold them back.
+      @(posedge vif.fab_clk);
+      vif.fab_rst_n <= 1'b0;
+      vif.ahb_hsel <= 1'b0;
+      vif.ahb_htrans <= 2'b00;
+      @(posedge vif.fab_clk);
+      sampled = $realtime;
+      allow_start = 0;
+      start_forbidden_after = take_bound(sampled, period);
+      for (int t = 2; t < 6; t++) begin
+        push_descriptor(t, 12);
+        push_tile_end();
+      end
+      started = tiles_started;
+      wait_fab(COPY_CYCLES);
+      wait_gpu(1200);
+      @(posedge vif.fab_clk);
+      vif.fab_rst_n <= 1'b1;
+      @(posedge vif.fab_clk);
+      fab_regs.reset();
+      released = tiles_started;
+      latest = take_cycle(sampled, period);
+      if (released > started) begin
+        $display("NOTE reset_fab_held: last descriptor taken %0d gpu cycles after the fabric reset was sampled, %0d taken from that edge to the release",
+                 latest, released - started);
+      end else begin
+        $display("NOTE reset_fab_held: no descriptor taken after the fabric reset was sampled, the last one %0d gpu cycles before it", 1 - latest);
+      end
+      if (last_take_time > take_bound(sampled, period)) begin
+        fail($sformatf("%0d descriptors taken while fab_rst_n was low, the last %0d gpu cycles after the reset was sampled, later than five gpu_clk periods",
+                       released - started, latest));
+      end
+
+      // registers at reset values, and no tile until enable is written
+      wait_fab(2 * COPY_CYCLES);
+      ahb_expect(REG_CTRL, 32'd0, "CTRL after a long fabric reset");
+      ahb_expect(REG_PAYLOAD_BASE_LO, 32'd0, "PAYLOAD_BASE_LO after a long fabric reset");
+      if (tiles_started != released) begin
+        fail($sformatf("%0d tiles started after the release of fab_rst_n before CTRL.enable was set", tiles_started - released));
+      end
+
+      // the rest start under the new bases
+      configure(CLEAR_B, 8'd50, 40'h00_0100_0000, 40'h01_0000_0000, 12'h4A7);
+      wait_done(6, 6000);
+      check_status("reset_fab_held");
+    endtask
+
+    // Both resets at their minimum length: gpu_rst_n after edge G, and fab_rst_n after its own edge F
+    // with G + 4 * T - FAB_PERIOD <= F < G + 2 * T for a gpu_clk period T. The fabric reset is then
+    // first sampled once the gpu_clk side runs again, and a copy loaded at that edge holds the registers
+    // of before the reset. Each step starts from both resets, shifted by one fab_clk cycle in odd steps,
+    // and uses the (step / 2)-th placement after the first copy that it sees, to cover the copy period.
+    task test_reset_both_sweep();
+      realtime period;
+      string outcomes;
+      int stale;
+      measure_period(period);
+      outcomes = "";
+      stale = 0;
+      for (int step = 0; step < 16; step++) begin
+        realtime reference;
+        realtime asserted;
+        realtime fab_edge;
+        realtime sampled;
+        longint copy_edge;
+        longint gpu_edge;
+        int placements;
+        bit placed;
+        restart_enabled(step % 2);
+
+        // a copy taken while the sequencer is idle shows as one cycle of bin_tile_ready low
+        @(posedge vif.fab_clk);
+        reference = $realtime;
+        copy_edge = -1;
+        placements = 0;
+        placed = 0;
+        fab_edge = 0;
+        repeat (400) begin
+          @(posedge vif.gpu_clk);
+          if (vif.bin_tile_ready !== 1'b1) begin
+            copy_edge = now_edge() - 1;
+          end
+          if (copy_edge >= 0) begin
+            fab_edge = reference + FAB_PERIOD * $ceil(($realtime + 4.0 * period - FAB_PERIOD - reference) / FAB_PERIOD - 0.0001);
+            if (fab_edge < $realtime + 2.0 * period - 0.0005) begin
+              if (placements == step / 2) begin
+                placed = 1;
+                break;
+              end
+              placements++;
+            end
+          end
+        end
+        if (!placed) begin
+          fail($sformatf("step %0d found no placement of the two resets", step));
+          return;
+        end
+
+        // G is this edge and F the fab_clk edge found for it
+        asserted = $realtime;
+        gpu_edge = now_edge();
+        vif.gpu_rst_n <= 1'b0;
+        allow_start = 0;
+        start_forbidden_after = asserted;
+        push_descriptor(50 + step, 13);
+        push_tile_end();
+        fork
+          begin
+            repeat (2) @(posedge vif.gpu_clk);
+            vif.gpu_rst_n <= 1'b1;
+          end
+          begin
+            @(posedge vif.fab_clk);
+            while ($realtime < fab_edge - 0.0005) begin
+              @(posedge vif.fab_clk);
+            end
+            vif.fab_rst_n <= 1'b0;
+            vif.ahb_hsel <= 1'b0;
+            vif.ahb_htrans <= 2'b00;
+            @(posedge vif.fab_clk);
+            sampled = $realtime;
+            @(posedge vif.fab_clk);
+            vif.fab_rst_n <= 1'b1;
+          end
+        join
+        fab_regs.reset();
+
+        // nothing starts before enable is written, and then the waiting descriptor does
+        wait_fab(COPY_CYCLES + 16);
+        $display("NOTE reset_both_sweep step %0d: gpu_rst_n after edge %0d, %0d gpu cycles after a copy was taken, fab_rst_n first sampled %0d ps after the gpu_clk side resumed",
+                 step, gpu_edge, gpu_edge - copy_edge, longint'((fab_edge + FAB_PERIOD - asserted - 4.0 * period) * 1000.0));
+        if (tiles_started != 0) begin
+          stale++;
+          outcomes = {outcomes, "X"};
+          fail($sformatf("descriptor (%0d,13) taken %0d gpu cycles after the release of gpu_rst_n and %0d after fab_rst_n was first sampled low, before CTRL.enable was set (step %0d)",
+                         50 + step, last_take_edge - gpu_edge - 3, take_cycle(sampled, period), step));
+          if (last_take_time > take_bound(sampled, period)) begin
+            fail($sformatf("descriptor (%0d,13) taken %0d gpu cycles after fab_rst_n was first sampled low, later than five gpu_clk periods (step %0d)",
+                           50 + step, take_cycle(sampled, period), step));
+          end
+        end else begin
+          outcomes = {outcomes, "."};
+        end
+
+        configure_default();
+        wait_done(1, 4000);
+      end
+      $display("NOTE reset_both_sweep: descriptor taken before CTRL.enable was set in %0d of 16 steps: %s", stale, outcomes);
+    endtask
+
     // random traffic: coarse and fine rates, partial coverage and masks, both ports on the same pixels
     task test_random();
       configure_default();
@@ -1092,16 +1291,14 @@
     // fabric reset with the sequencer idle and ready, a descriptor offered at each cycle around the next copy
     task enable_window_sweep(bit gpu_reset_first, int offsets);
       string after;
+      realtime period;
       after = gpu_reset_first ? "a fabric reset that followed a gpu_clk reset" : "a fabric reset";
+      measure_period(period);
       watch_attr = 1;
       forbidden_attr = '0;
       for (int pass = 0; pass < 2; pass++) begin
         string outcomes;
-        int taken;
-        int waiting;
         outcomes = "";
-        taken = 0;
-        waiting = 0;
         for (int offset = 0; offset < offsets; offset++) begin
           int seen;
           restart_enabled(pass);
@@ -1115,16 +1312,27 @@
           wait_gpu(offset);
           push_descriptor(5, 3);
           wait_gpu(40);
-          judge_offer(5, 3, seen, offset, after, outcomes);
-          if (tiles_started == 0) begin
-            waiting++;
-          end else begin
-            taken++;
+
+          // the offer still stands, and nothing was taken past the bound
+          if (tiles_started == 0 && vif.bin_tile_valid !== 1'b1) begin
+            fail($sformatf("descriptor (5,3) offered %0d gpu cycles after %s is neither taken nor offered (phase %0d)", offset, after, pass));
+          end
+          if (last_take_time > take_bound(fab_reset_sampled, period)) begin
+            fail($sformatf("descriptor (5,3) offered %0d gpu cycles after %s was taken %0d gpu cycles after fab_rst_n was first sampled low, before CTRL.enable was set again (phase %0d)",
+                           offset, after, take_cycle(fab_reset_sampled, period), pass));
           end
+          judge_offer(5, 3, seen, offset, after, outcomes);
         end
         $display("NOTE offers 0 to %0d gpu cycles after %s, phase %0d: %s", offsets - 1, after, pass, outcomes);
-        if (taken == 0 || waiting == 0) begin
-          fail($sformatf("the offers did not reach both sides of the copy that follows the reset (%s)", outcomes));
+
+        // The last offer is taken once enable is set, and its tile matches the model. Takes stay
+        // forbidden until the write of CTRL completes.
+        if (tiles_started == 0) begin
+          start_forbidden_after = take_bound(fab_reset_sampled, period);
+          configure_default();
+          wait_started(1, 400);
+          push_tile_end();
+          wait_done(1, 4000);
         end
       end
       watch_attr = 0;
@@ -1188,6 +1396,8 @@
     task test_enable_reset_both();
       string outcomes;
       int overlaps;
+      realtime period;
+      measure_period(period);
       watch_attr = 1;
       forbidden_attr = '0;
       outcomes = "";
@@ -1238,6 +1448,10 @@
         if (overlap && tiles_started != 0) begin
           fail($sformatf("a tile started after both resets (fab_rst_n %0d gpu cycles after gpu_rst_n) before CTRL.enable was set", lag));
         end
+        if (last_take_time > take_bound(fab_reset_sampled, period)) begin
+          fail($sformatf("descriptor (7,3) taken %0d gpu cycles after fab_rst_n was first sampled low, before CTRL.enable was set again (fab_rst_n %0d gpu cycles after gpu_rst_n)",
+                         take_cycle(fab_reset_sampled, period), lag));
+        end
         judge_offer(7, 3, seen, lag, "gpu_rst_n", outcomes);
       end
       $display("NOTE fab_rst_n -6 to 30 gpu cycles after gpu_rst_n, %0d of them overlapped, descriptor offered throughout: %s", overlaps, outcomes);
@@ -1447,6 +1661,13 @@
       test_name = "handshake_errata";
     endtask
 
+    // a further part of a run, from both resets as at power-up, with its failures named after it
+    task add_part(string name);
+      restart();
+      $display("NOTE %s part %s from edge %0d", test_name, name, now_edge());
+      test_name = name;
+    endtask
+
     // failures are named after the part, and those in the restart after the whole run
     task start_part(string name, bit full_reset);
       test_name = "handshake_errata";
@@ -1684,8 +1905,18 @@
         "axi_stress": test_axi_stress();
         "registers": test_registers();
         "reset_gpu": test_reset_gpu();
-        "reset_fab": test_reset_fab();
-        "reset_both": test_reset_both();
+        "reset_fab": begin
+          test_reset_fab();
+          add_part("reset_fab_held");
+          test_reset_fab_held();
+        end
+        "reset_both": begin
+          test_reset_both();
+          add_part("reset_both_sweep");
+          test_reset_both_sweep();
+        end
+        "reset_fab_held": test_reset_fab_held();
+        "reset_both_sweep": test_reset_both_sweep();
         "random": test_random();
         "enable_reset_fab": test_enable_reset_fab();
         "enable_clear": test_enable_clear();
--- a/tb/rop_tb_pkg.sv
+++ b/tb/rop_tb_pkg.sv
@@ -42,6 +42,7 @@
   int wready_pct;
   int bresp_delay_max;
   int error_pct;
+  bit decerr_only;
   bit wready_stall;
   bit bresp_hold;
   axi_record completed [$];
@@ -90,6 +91,7 @@
 
   // descriptors and done reports
   longint last_take_edge;
+  realtime last_take_time;
   int headers_answered;
   int reports_waiting_max;
   int waiting_at_take [int];
@@ -447,6 +449,7 @@
     wready_pct = 100;
     bresp_delay_max = 0;
     error_pct = 0;
+    decerr_only = 0;
     wready_stall = 0;
     bresp_hold = 0;
     config_settled_at = 0;
@@ -472,6 +475,7 @@
     last_progress = now_edge();
     mark_accept = 0;
     last_take_edge = -1;
+    last_take_time = -1.0;
     reports_waiting_max = 0;
     watch_attr = 0;
     forbidden_attr = '0;
