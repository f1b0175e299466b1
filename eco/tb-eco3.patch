--- a/tb/rop_bench.svh
+++ b/tb/rop_bench.svh
@@ -1019,6 +1019,173 @@
       check_status("reset_both");
     endtask
 
+    // fabric reset held long while the binner offers descriptors back to back
+    task test_reset_fab_held();
+      longint first;
+      int started;
+      int released;
+      int latest;
+      configure_default();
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
+      for (int t = 2; t < 6; t++) begin
+        push_descriptor(t, 12);
+        push_tile_end();
+      end
+      started = tiles_started;
+      @(posedge vif.gpu_clk);
+      first = now_edge();
+
+      // a descriptor may still be taken within six gpu cycles of that edge
+      wait_gpu(5);
+      allow_start = 0;
+      start_forbidden_after = $realtime;
+      wait_fab(COPY_CYCLES);
+      wait_gpu(1200);
+      @(posedge vif.fab_clk);
+      vif.fab_rst_n <= 1'b1;
+      @(posedge vif.fab_clk);
+      fab_regs.reset();
+      released = tiles_started;
+      latest = int'(last_take_edge - first) + 1;
+      if (released > started) begin
+        $display("NOTE reset_fab_held: last descriptor taken %0d gpu cycles after the fabric reset was sampled, %0d taken from that edge to the release",
+                 latest, released - started);
+      end else begin
+        $display("NOTE reset_fab_held: no descriptor taken after the fabric reset was sampled, the last one %0d gpu cycles before it", 1 - latest);
+      end
+      if (latest > 6) begin
+        fail($sformatf("%0d descriptors taken while fab_rst_n was low, the last %0d gpu cycles after the reset was sampled",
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
+      @(posedge vif.gpu_clk);
+      period = $realtime;
+      @(posedge vif.gpu_clk);
+      period = $realtime - period;
+      outcomes = "";
+      stale = 0;
+      for (int step = 0; step < 16; step++) begin
+        realtime reference;
+        realtime asserted;
+        realtime fab_edge;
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
+            repeat (2) @(posedge vif.fab_clk);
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
+          fail($sformatf("descriptor (%0d,13) taken %0d gpu cycles after the release of gpu_rst_n, before CTRL.enable was set (step %0d)",
+                         50 + step, last_take_edge - gpu_edge - 3, step));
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
@@ -1447,6 +1614,13 @@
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
@@ -1684,8 +1858,18 @@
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
