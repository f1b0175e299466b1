--- a/tb/axi_slave_model.sv
+++ b/tb/axi_slave_model.sv
@@ -173,7 +173,7 @@
         waiting--;
         bvalid <= 1'b0;
         response_wait = $urandom_range(bresp_delay_max);
-      end else if (!bvalid && responses.size() > 0) begin
+      end else if (!bvalid && responses.size() > 0 && !bresp_hold) begin
         if (response_wait > 0) begin
           response_wait--;
         end else begin
--- a/tb/dione_rop_tb.sv
+++ b/tb/dione_rop_tb.sv
@@ -77,6 +77,9 @@
   logic [7:0] bin_done_x;
   logic [7:0] bin_done_y;
 
+  assign tb_if.bin_tile_valid = bin_tile_valid;
+  assign tb_if.bin_tile_ready = bin_tile_ready;
+
   // axi
   logic axi_awvalid;
   logic axi_awready;
@@ -227,6 +230,9 @@
         forget_tiles();
       end
     end else begin
+      if (queue_watch) begin
+        watch_ready(frag0_ready, frag1_ready);
+      end
       for (int i = 0; i < completed.size(); i++) begin
         if (jobs.exists(headers_sent) && completed[i].len == 8'd3 && completed[i].last_beat_edge == now_edge() - 1 &&
             completed[i].addr == header_address(jobs[headers_sent].header_base, jobs[headers_sent].index)) begin
@@ -235,9 +241,18 @@
       end
       if (bin_tile_valid && bin_tile_ready) begin
         rop_tile_job job;
+        int waiting;
         if (!allow_start && $realtime > start_forbidden_after) begin
           fail("descriptor taken while CTRL.enable is 0");
         end
+
+        // a header response counts as a waiting report from the next edge, because ready is registered
+        waiting = headers_answered - tiles_done;
+        if (waiting >= 2) begin
+          fail($sformatf("descriptor (%0d,%0d) taken while %0d done reports wait", bin_tile_x, bin_tile_y, waiting));
+        end
+        waiting_at_take[tiles_started] = waiting;
+        last_take_edge = now_edge();
         if (tiles_started >= 2 && headers_sent < tiles_started - 1) begin
           fail($sformatf("tile %0d started before the header of tile %0d was sent", tiles_started, tiles_started - 2));
         end
@@ -264,6 +279,9 @@
           if (!jobs.exists(tile)) begin
             fail($sformatf("fragment taken on port %0d before tile %0d started", p, tile));
           end else begin
+            if (queue_watch) begin
+              watch_put(p, frag, jobs[tile].tile);
+            end
             jobs[tile].tile.apply(frag);
             if (!first_accept.exists(tile)) begin
               first_accept[tile] = now_edge();
@@ -279,9 +297,34 @@
           end
         end
       end
+      if (queue_watch) begin
+        watch_edge();
+      end
+      for (int i = 0; i < completed.size(); i++) begin
+        if (jobs.exists(headers_answered) && completed[i].responded && completed[i].len == 8'd3 &&
+            completed[i].response_edge == now_edge() - 1 &&
+            completed[i].addr == header_address(jobs[headers_answered].header_base, jobs[headers_answered].index)) begin
+          headers_answered++;
+        end
+      end
+      if (watch_attr && axi_awvalid && axi_awready && {axi_awid, axi_awprot, axi_awcache} === forbidden_attr) begin
+        forbidden_bursts++;
+        fail($sformatf("burst at %h has AWID %h AWPROT %h AWCACHE %h, which only a copy with CTRL.enable 0 holds",
+                       axi_awaddr, axi_awid, axi_awprot, axi_awcache));
+      end
       if (bin_done_valid && bin_done_ready) begin
         check_done(bin_done_x, bin_done_y);
       end
+      if (headers_answered - tiles_done > reports_waiting_max) begin
+        reports_waiting_max = headers_answered - tiles_done;
+      end
+    end
+  end
+
+  // bank writes of the slices after each edge, for the queue model
+  always @(negedge gpu_clk) begin
+    if (queue_watch) begin
+      watch_sample();
     end
   end
 
@@ -320,16 +363,10 @@
     end
     void'($urandom(seed));
     fab_phase = 0.05 + 0.001 * $urandom_range(2400);
-    reset_knobs();
     fab_regs = new();
     job_cfg = new();
-    forget_tiles();
+    clear_bench();
     failures = 0;
-    fragments_taken = 0;
-    allow_start = 0;
-    start_forbidden_after = 0;
-    last_progress = 0;
-    mark_accept = 0;
     tb_if.gpu_rst_n = 1'b0;
     tb_if.fab_rst_n = 1'b0;
     tb_if.ahb_hsel = 1'b0;
--- a/tb/rop_bench.svh
+++ b/tb/rop_bench.svh
@@ -1043,6 +1043,638 @@
       check_status("random");
     endtask
 
+    // at the 1 ns period the two clocks repeat their phase every five gpu cycles, so a step that
+    // starts on such an edge and resets both domains replays the copy handshake cycle for cycle
+    task align_clocks();
+      @(posedge vif.gpu_clk);
+      while (now_edge() % 5 != 0) begin
+        @(posedge vif.gpu_clk);
+      end
+    endtask
+
+    task wait_ready(int limit, string what);
+      repeat (limit) begin
+        if (vif.bin_tile_ready) begin
+          return;
+        end
+        @(posedge vif.gpu_clk);
+      end
+      fail($sformatf("bin_tile_ready never rose %s", what));
+    endtask
+
+    // both resets and the default configuration before each step of a sweep
+    task restart_enabled(int fab_shift);
+      align_clocks();
+      wait_fab(fab_shift);
+      reset_both(2, 2);
+      configure_default();
+      config_settled_at = 0;
+      wait_ready(400, "after the configuration");
+    endtask
+
+    // one offer is marked o when taken under a copy with enable set, X under a copy with enable 0, and . when it waits
+    task judge_offer(int x, int y, int seen, int offset, string after, ref string outcomes);
+      if (tiles_started == 0) begin
+        outcomes = {outcomes, "."};
+        return;
+      end
+      push_tile_end();
+      wait_done(1, 4000);
+      if (forbidden_bursts > seen) begin
+        outcomes = {outcomes, "X"};
+        fail($sformatf("descriptor (%0d,%0d) offered %0d gpu cycles after %s was taken under a copy with CTRL.enable 0, and its tile was written and reported done",
+                       x, y, offset, after));
+      end else begin
+        outcomes = {outcomes, "o"};
+      end
+    endtask
+
+    // fabric reset with the sequencer idle and ready, a descriptor offered at each cycle around the next copy
+    task enable_window_sweep(bit gpu_reset_first, int offsets);
+      string after;
+      after = gpu_reset_first ? "a fabric reset that followed a gpu_clk reset" : "a fabric reset";
+      watch_attr = 1;
+      forbidden_attr = '0;
+      for (int pass = 0; pass < 2; pass++) begin
+        string outcomes;
+        int taken;
+        int waiting;
+        outcomes = "";
+        taken = 0;
+        waiting = 0;
+        for (int offset = 0; offset < offsets; offset++) begin
+          int seen;
+          restart_enabled(pass);
+          if (gpu_reset_first) begin
+            reset_gpu(2);
+            wait_ready(400, "after the gpu_clk reset");
+          end
+          wait_fab(4);
+          seen = forbidden_bursts;
+          reset_fab(2);
+          wait_gpu(offset);
+          push_descriptor(5, 3);
+          wait_gpu(40);
+          judge_offer(5, 3, seen, offset, after, outcomes);
+          if (tiles_started == 0) begin
+            waiting++;
+          end else begin
+            taken++;
+          end
+        end
+        $display("NOTE offers 0 to %0d gpu cycles after %s, phase %0d: %s", offsets - 1, after, pass, outcomes);
+        if (taken == 0 || waiting == 0) begin
+          fail($sformatf("the offers did not reach both sides of the copy that follows the reset (%s)", outcomes));
+        end
+      end
+      watch_attr = 0;
+    endtask
+
+    task test_enable_reset_fab();
+      enable_window_sweep(0, 28);
+    endtask
+
+    // AXI_ATTR is written right behind the clear of CTRL.enable, so that the copies with enable 0 are
+    // told apart by their attributes. A copy loaded between the two writes is missed, which the second phase covers.
+    task test_enable_clear();
+      logic [11:0] marker;
+      marker = 12'hE2A;
+      watch_attr = 1;
+      forbidden_attr = {marker[11:8], marker[6:4], marker[3:0]};
+      for (int pass = 0; pass < 2; pass++) begin
+        string outcomes;
+        int taken;
+        int waiting;
+        outcomes = "";
+        taken = 0;
+        waiting = 0;
+        for (int offset = 0; offset < 40; offset++) begin
+          ahb_op_t ops [$];
+          int seen;
+          restart_enabled(0);
+          wait_fab(6 + pass);
+          seen = forbidden_bursts;
+          ops.push_back('{1'b1, REG_CTRL, 32'd0, 3'd2, '0, 1'b0});
+          ops.push_back('{1'b1, REG_AXI_ATTR, {20'd0, marker}, 3'd2, '0, 1'b0});
+          allow_start = 0;
+          start_forbidden_after = $realtime + (COPY_CYCLES + 16) * FAB_PERIOD;
+          fork
+            ahb_run(ops);
+            begin
+              wait_gpu(offset);
+              push_descriptor(6, 3);
+            end
+          join
+          foreach (ops[i]) begin
+            void'(fab_regs.write(ops[i].addr, ops[i].wdata));
+          end
+          wait_gpu(40 + 20 - offset);
+          judge_offer(6, 3, seen, offset, "the write that cleared CTRL.enable", outcomes);
+          if (tiles_started == 0) begin
+            waiting++;
+          end else begin
+            taken++;
+          end
+        end
+        $display("NOTE offers 0 to 39 gpu cycles after the write that cleared CTRL.enable, phase %0d: %s", pass, outcomes);
+        if (taken == 0 || waiting == 0) begin
+          fail($sformatf("the offers did not reach both sides of the copy that carries enable 0 (%s)", outcomes));
+        end
+      end
+      watch_attr = 0;
+    endtask
+
+    // overlapped resets with a descriptor offered from the gpu_clk release on, then the sweep behind a gpu_clk reset
+    task test_enable_reset_both();
+      string outcomes;
+      int overlaps;
+      watch_attr = 1;
+      forbidden_attr = '0;
+      outcomes = "";
+      overlaps = 0;
+      for (int lag = -6; lag <= 30; lag++) begin
+        realtime gpu_low;
+        realtime gpu_high;
+        realtime fab_low;
+        realtime fab_high;
+        int seen;
+        bit overlap;
+        restart_enabled(0);
+        wait_fab(4);
+        seen = forbidden_bursts;
+        fork
+          begin
+            @(negedge vif.gpu_rst_n);
+            gpu_low = $realtime;
+            @(posedge vif.gpu_rst_n);
+            gpu_high = $realtime;
+          end
+          begin
+            @(negedge vif.fab_rst_n);
+            fab_low = $realtime;
+            @(posedge vif.fab_rst_n);
+            fab_high = $realtime;
+          end
+          begin
+            wait_gpu(lag > 0 ? lag : 0);
+            @(posedge vif.gpu_clk);
+            vif.gpu_rst_n <= 1'b0;
+            flush_stimulus();
+            push_descriptor(7, 3);
+            repeat (2) @(posedge vif.gpu_clk);
+            vif.gpu_rst_n <= 1'b1;
+          end
+          begin
+            wait_gpu(lag < 0 ? -lag : 0);
+            reset_fab(2);
+          end
+        join
+        overlap = gpu_low < fab_high && fab_low < gpu_high;
+        if (overlap) begin
+          start_forbidden_after = gpu_low;
+          overlaps++;
+        end
+        wait_gpu(100);
+        if (overlap && tiles_started != 0) begin
+          fail($sformatf("a tile started after both resets (fab_rst_n %0d gpu cycles after gpu_rst_n) before CTRL.enable was set", lag));
+        end
+        judge_offer(7, 3, seen, lag, "gpu_rst_n", outcomes);
+      end
+      $display("NOTE fab_rst_n -6 to 30 gpu cycles after gpu_rst_n, %0d of them overlapped, descriptor offered throughout: %s", overlaps, outcomes);
+      watch_attr = 0;
+      enable_window_sweep(1, 28);
+    endtask
+
+    // done reports held back while later tiles drain; the report bound comes from the plusarg
+    task test_reports_waiting();
+      int bound;
+      if (!$value$plusargs("reports_bound=%d", bound)) begin
+        bound = 8;
+      end
+      configure_default();
+      done_ready_pct = 0;
+
+      // tile A finishes and its report waits
+      push_descriptor(0, 9);
+      push_tile_end();
+      wait_answered(1, 4000);
+
+      // B and a further tile drain under held responses, then C is taken
+      bresp_hold = 1;
+      push_descriptor(1, 9);
+      push_tile_end();
+      push_descriptor(2, 9);
+      push_tile_end();
+      push_descriptor(3, 9);
+      wait_started(4, 4000);
+      $display("NOTE tile C taken with %0d reports waiting", waiting_at_take[3]);
+      push_tile_end();
+      bresp_hold = 0;
+
+      // tile D must wait while two or more reports wait
+      wait_answered(2, 4000);
+      push_descriptor(4, 9);
+      push_tile_end();
+      wait_answered(4, 4000);
+      wait_gpu(200);
+      if (tiles_started != 4) begin
+        fail($sformatf("%0d tiles started while %0d done reports waited", tiles_started, headers_answered - tiles_done));
+      end
+      $display("FIGURE reports_waiting_max %0d", reports_waiting_max);
+      if (reports_waiting_max > bound) begin
+        fail($sformatf("%0d done reports waited at once, above the bound of %0d", reports_waiting_max, bound));
+      end
+
+      // all reports in tile order once the binner takes them
+      done_ready_pct = 100;
+      wait_done(5, 6000);
+      check_status("reports_waiting");
+    endtask
+
+    task wait_answered(int count, int limit);
+      repeat (limit) begin
+        if (headers_answered >= count) begin
+          return;
+        end
+        @(posedge vif.gpu_clk);
+      end
+      fail($sformatf("header response of tile %0d never arrived", count - 1));
+    endtask
+
+    // STATUS through a long gpu_clk reset and after its release
+    task test_status_gpu_reset();
+      bit strict;
+      ahb_op_t ops [$];
+      logic [31:0] prior [3];
+      logic [31:0] during [3];
+      logic [31:0] want [3];
+      realtime release_time;
+      int settled;
+      int unsynced;
+      if (!$value$plusargs("status_strict=%d", strict)) begin
+        strict = 0;
+      end
+      configure_default();
+
+      // a finished tile with an error response, then an open tile keeps busy set
+      error_pct = 100;
+      queue_random_tile(0, 10, 100, 0, 0);
+      wait_done(1, 6000);
+      error_pct = 0;
+      push_descriptor(1, 10);
+      for (int i = 0; i < 200; i++) begin
+        push_frag(i % 2, random_frag(20, 0));
+      end
+      wait_started(2, 2000);
+      wait_ports_idle(2000);
+      wait_fab(2 * COPY_CYCLES + 16);
+      ops.push_back('{1'b0, REG_STATUS, '0, 3'd2, '0, 1'b0});
+      ops.push_back('{1'b0, REG_TILE_COUNT, '0, 3'd2, '0, 1'b0});
+      ops.push_back('{1'b0, REG_ERROR, '0, 3'd2, '0, 1'b0});
+      ahb_run(ops);
+      foreach (ops[i]) begin
+        prior[i] = ops[i].rdata;
+      end
+      if (prior[0] !== 32'h7 || prior[1] !== 32'd1 || prior[2] !== {8'd0, expected_error}) begin
+        fail($sformatf("before the reset: STATUS %h TILE_COUNT %h ERROR %h, expected 7, 1, %h", prior[0], prior[1], prior[2], expected_error));
+      end
+
+      // read 100 fab_clk cycles into a reset of 400 gpu cycles
+      fork
+        reset_gpu(400);
+        begin
+          @(negedge vif.gpu_rst_n);
+          wait_fab(99);
+          ahb_run(ops);
+          foreach (ops[i]) begin
+            during[i] = ops[i].rdata;
+          end
+        end
+      join
+      release_time = $realtime;
+      $display("NOTE 100 fab_clk cycles into gpu_rst_n: STATUS %h TILE_COUNT %h ERROR %h", during[0], during[1], during[2]);
+      if (strict) begin
+        want = '{32'd0, 32'd0, 32'd0};
+      end else begin
+        want = prior;
+      end
+      foreach (want[i]) begin
+        if (during[i] !== want[i]) begin
+          fail($sformatf("%s read %h 100 fab_clk cycles into gpu_rst_n, expected %h (%s)", i == 0 ? "STATUS" : i == 1 ? "TILE_COUNT" : "ERROR",
+                         during[i], want[i], strict ? "the gpu_clk side in reset, at most 64 fab_clk cycles ago" : "the last copy before the reset"));
+        end
+      end
+
+      // one read a cycle from the release edge; busy and error must clear within 64 fab_clk cycles
+      @(posedge vif.fab_clk);
+      begin
+        realtime first;
+        first = $realtime;
+        ops.delete();
+        for (int i = 0; i < 90; i++) begin
+          ops.push_back('{1'b0, REG_STATUS, '0, 3'd2, '0, 1'b0});
+        end
+        ahb_run(ops);
+        if (first <= release_time) begin
+          fail("the first read after gpu_rst_n started on the release edge");
+        end
+
+        // read i returns the value after fab_clk edge i + 1 that follows the release edge
+        settled = -1;
+        unsynced = 0;
+        for (int i = 0; i < 90; i++) begin
+          if (ops[i].rdata[2:1] !== 2'b00) begin
+            settled = -1;
+          end else if (settled < 0) begin
+            settled = i + 2;
+          end
+          if (ops[i].rdata[0] !== 1'b1) begin
+            unsynced++;
+          end
+        end
+      end
+      $display("NOTE STATUS shows busy and error clear %0d fab_clk cycles after the release of gpu_rst_n, synced read 0 in %0d of 90 reads",
+               settled, unsynced);
+      if (settled < 0 || settled > COPY_CYCLES) begin
+        fail($sformatf("STATUS still showed the tile from before gpu_rst_n %0d fab_clk cycles after its release", settled < 0 ? 90 : settled));
+      end
+      ahb_expect(REG_TILE_COUNT, 32'd0, "TILE_COUNT after gpu_rst_n");
+      ahb_expect(REG_ERROR, 32'd0, "ERROR after gpu_rst_n");
+      check_status("after gpu_rst_n");
+
+      // the block runs normally afterwards
+      queue_random_tile(2, 10, 100, 0, 0);
+      wait_done(1, 6000);
+      check_status("status_gpu_reset");
+    endtask
+
+    // both resets as at power-up, with the bench cleared while they are low
+    task restart();
+      fork
+        begin
+          @(posedge vif.gpu_clk);
+          vif.gpu_rst_n <= 1'b0;
+        end
+        begin
+          @(posedge vif.fab_clk);
+          vif.fab_rst_n <= 1'b0;
+          vif.ahb_hsel <= 1'b0;
+          vif.ahb_htrans <= 2'b00;
+        end
+      join
+      clear_bench();
+      vif.hready_low = 1'b0;
+      wait_fab(4);
+      @(posedge vif.gpu_clk);
+      vif.gpu_rst_n <= 1'b1;
+      @(posedge vif.fab_clk);
+      vif.fab_rst_n <= 1'b1;
+      @(posedge vif.gpu_clk);
+    endtask
+
+    // the release 1.1 checks in one run, each started as if alone
+    task test_handshake_errata();
+      start_part("enable_reset_fab", 0);
+      test_enable_reset_fab();
+      start_part("enable_clear", 1);
+      test_enable_clear();
+      start_part("enable_reset_both", 1);
+      test_enable_reset_both();
+      start_part("reports_waiting", 1);
+      test_reports_waiting();
+      start_part("status_gpu_reset", 1);
+      test_status_gpu_reset();
+      test_name = "handshake_errata";
+    endtask
+
+    // failures are named after the part, and those in the restart after the whole run
+    task start_part(string name, bit full_reset);
+      test_name = "handshake_errata";
+      if (full_reset) begin
+        restart();
+      end
+      $display("NOTE handshake_errata part %s from edge %0d", name, now_edge());
+      test_name = name;
+    endtask
+
+    task wait_sent(int slice, int limit);
+      repeat (limit) begin
+        if (queue_head[slice] == queue_entries[slice].size()) begin
+          return;
+        end
+        @(posedge vif.gpu_clk);
+      end
+      fail($sformatf("commands for slice %0d still in its queue after %0d cycles", slice, limit));
+    endtask
+
+    task wait_slice_idle(int slice, int limit);
+      repeat (limit) begin
+        if (queue_head[slice] == queue_entries[slice].size() && queue_completed[slice] == queue_command_writes[slice].size()) begin
+          wait_gpu(8);
+          return;
+        end
+        @(posedge vif.gpu_clk);
+      end
+      fail($sformatf("slice %0d finished %0d of %0d block commands", slice, queue_completed[slice], queue_command_writes[slice].size()));
+    endtask
+
+    // both ports into one busy slice at a time, with fragments that write nothing among the commands
+    task test_busy_slice();
+      configure_default();
+      push_descriptor(30, 1);
+      wait_started(1, 2000);
+      wait_gpu(40);
+      watch_queues_start();
+      for (int s = 0; s < SLICES; s++) begin
+        int blocks [$];
+        int empties;
+        int unfinished;
+        longint span;
+        for (int b = 0; b < TILE_BLOCKS && blocks.size() < 4; b++) begin
+          if (owner_slice(b) == s) begin
+            blocks.push_back(b);
+          end
+        end
+
+        // FINE quads, then eight-step commands with a fragment that writes nothing in every third place
+        foreach (blocks[i]) begin
+          push_frag(i % 2, block_frag(blocks[i], RATE_4X4, 16'h0505, $urandom, 4'hF));
+        end
+        for (int i = 0; i < 30; i++) begin
+          if (i % 3 == 2) begin
+            push_frag(i % 2, empty_frag(blocks[i % 4], i / 3));
+          end else begin
+            push_frag(i % 2, block_frag(blocks[i % 4], RATE_4X4, 16'hFFFF, $urandom, 4'($urandom_range(1, 14))));
+          end
+        end
+        wait_ports_idle(2000);
+
+        // the slice busy again, then fragments that write nothing once every command has left the queue
+        for (int i = 0; i < 10; i++) begin
+          push_frag(i % 2, block_frag(blocks[i % 4], RATE_4X4, 16'hFFFF, $urandom, 4'($urandom_range(1, 14))));
+        end
+        wait_ports_idle(400);
+        wait_sent(s, 400);
+        empties = queue_empty_taken[s];
+        mark_accept = -1;
+        for (int i = 0; i < 32; i++) begin
+          port_queue[i % 2].push_back('{empty_frag(blocks[i % 4], i), 0});
+        end
+        wait_ports_idle(400);
+        span = ((accept_edge[0] > accept_edge[1]) ? accept_edge[0] : accept_edge[1]) - mark_accept + 1;
+        unfinished = queue_command_writes[s].size() - queue_completed[s];
+        $display("NOTE slice %0d: %0d fragments that write nothing taken on both ports in %0d cycles, with block commands still to finish in the slice: %0d",
+                 s, queue_empty_taken[s] - empties, span, unfinished);
+        if (unfinished == 0) begin
+          fail($sformatf("slice %0d was idle before the fragments that write nothing had passed", s));
+        end
+        wait_slice_idle(s, 2000);
+
+        // every command reached the banks once
+        for (int k = 0; k < SLICES; k++) begin
+          int writes;
+          int want;
+          want = (queue_command_writes[k].size() > 0) ? queue_command_writes[k][$] : 0;
+          writes = slice_writes_total(k) - queue_write_base[k];
+          if (writes != want) begin
+            fail($sformatf("slice %0d made %0d bank writes for its %0d block commands, expected %0d",
+                           k, writes, queue_command_writes[k].size(), want));
+          end
+        end
+      end
+      queue_watch = 0;
+
+      for (int s = 0; s < SLICES; s++) begin
+        $display("NOTE slice %0d: %0d commands and %0d fragments that write nothing, %0d edges with 3 or more entries queued, %0d of them after both ports wrote into the queue and %0d of those with a fragment that writes nothing queued, at most %0d entries, ready low on both ports in %0d cycles",
+                 s, queue_command_writes[s].size(), queue_empty_taken[s], queue_full_edges[s], queue_pair_edges[s],
+                 queue_pair_empty_edges[s], queue_most[s], queue_ready_low[s]);
+        if (queue_pair_empty_edges[s] == 0) begin
+          fail($sformatf("the queue of slice %0d never held 3 entries after both ports wrote into it with a fragment that writes nothing queued", s));
+        end
+        if (queue_ready_low[s] == 0) begin
+          fail($sformatf("ready never fell on both ports for the queue of slice %0d", s));
+        end
+      end
+      $display("NOTE ready judged in %0d cycles, low in %0d and high in %0d", queue_checked_low + queue_checked_high,
+               queue_checked_low, queue_checked_high);
+      push_tile_end();
+      wait_done(1, 4000);
+      check_status("busy_slice");
+    endtask
+
+    // The next tile's writes take three bank cycles in four, so each slice classifies a block in about
+    // 16 cycles, the packer keeps up, and every block finds a holding slot.
+    task test_captured_tile();
+      configure_default();
+      push_descriptor(0, 3);
+      push_fine_tile(1, 1);
+      push_tile_end();
+      for (int t = 0; t < 3; t++) begin
+        int want [SLICES][4];
+        longint ended;
+        longint latest;
+        int reading;
+        int captured;
+        int shortest;
+        int longest;
+        if (t < 2) begin
+          push_descriptor(t + 1, 3);
+          push_fine_tile(t + 2, 2);
+        end
+        repeat (4000) begin
+          if (tile_end_edge.exists(t)) begin
+            break;
+          end
+          @(posedge vif.gpu_clk);
+        end
+        if (!tile_end_edge.exists(t)) begin
+          fail($sformatf("tile (%0d,3) never ended", t));
+          return;
+        end
+        for (int s = 0; s < SLICES; s++) begin
+          for (int bank = 0; bank < 4; bank++) begin
+            want[s][bank] = pass_reads(jobs[t].tile, s, bank);
+          end
+        end
+        ended = tile_end_edge[t];
+        bank_probe_pkg::clear_all();
+
+        // the swap waits behind at most nine commands of four steps, and the first read at most 33 cycles
+        repeat (100) begin
+          int started;
+          started = 0;
+          for (int s = 0; s < SLICES; s++) begin
+            if (slice_reads(s) > 0) begin
+              started++;
+            end
+          end
+          if (started == SLICES) begin
+            break;
+          end
+          @(posedge vif.gpu_clk);
+        end
+        latest = 0;
+        for (int s = 0; s < SLICES; s++) begin
+          if (slice_reads(s) == 0) begin
+            fail($sformatf("slice %0d did not start classifying tile (%0d,3) within %0d cycles of its tile end", s, t, now_edge() - ended));
+          end
+        end
+        wait_done(t + 1, 6000);
+
+        // one pass and no second one: every block found a holding slot
+        reading = 0;
+        captured = 0;
+        shortest = -1;
+        longest = 0;
+        for (int s = 0; s < SLICES; s++) begin
+          bit whole;
+          longint first;
+          longint last;
+          whole = 1;
+          first = -1;
+          last = -1;
+          for (int id = 0; id < bank_probe_pkg::banks; id++) begin
+            if (slice_of_bank(id) == s) begin
+              int bank;
+              bank = bank_in_slice(id);
+              if (bank_probe_pkg::reads[id] != want[s][bank]) begin
+                whole = 0;
+                if (t < 2) begin
+                  fail($sformatf("slice %0d read bank %0d %0d times while encoding tile (%0d,3), expected %0d for one pass with every block captured",
+                                 s, bank, bank_probe_pkg::reads[id], t, want[s][bank]));
+                end
+              end
+              if (bank_probe_pkg::first_read[id] >= 0 && (first < 0 || bank_probe_pkg::first_read[id] < first)) begin
+                first = bank_probe_pkg::first_read[id];
+              end
+              if (bank_probe_pkg::last_read[id] > last) begin
+                last = bank_probe_pkg::last_read[id];
+              end
+            end
+          end
+          captured += whole;
+          if (first >= 0) begin
+            reading++;
+            if (first - ended > latest) begin
+              latest = first - ended;
+            end
+            if (shortest < 0 || int'(last - first + 1) < shortest) begin
+              shortest = int'(last - first + 1);
+            end
+            if (int'(last - first + 1) > longest) begin
+              longest = int'(last - first + 1);
+            end
+          end
+        end
+        $display("NOTE tile (%0d,3): %0d of %0d slices read the buffer, every block captured in %0d, first read at most %0d cycles after the tile end, passes of %0d to %0d cycles",
+                 t, reading, SLICES, captured, latest, shortest, longest);
+        if (t < 2) begin
+          push_tile_end();
+        end
+      end
+      check_status("captured_tile");
+    endtask
+
     task run(string name);
       case (name)
         "workload": test_workload();
@@ -1055,6 +1687,14 @@
         "reset_fab": test_reset_fab();
         "reset_both": test_reset_both();
         "random": test_random();
+        "enable_reset_fab": test_enable_reset_fab();
+        "enable_clear": test_enable_clear();
+        "enable_reset_both": test_enable_reset_both();
+        "reports_waiting": test_reports_waiting();
+        "status_gpu_reset": test_status_gpu_reset();
+        "handshake_errata": test_handshake_errata();
+        "busy_slice": test_busy_slice();
+        "captured_tile": test_captured_tile();
         default: fail($sformatf("unknown test %s", name));
       endcase
     endtask
--- a/tb/rop_tb_if.sv
+++ b/tb/rop_tb_if.sv
@@ -10,6 +10,8 @@
   logic frag1_valid;
   logic frag1_ready;
   logic axi_wvalid;
+  logic bin_tile_valid;
+  logic bin_tile_ready;
 
   logic ahb_hsel;
   logic [1:0] ahb_htrans;
--- a/tb/rop_tb_pkg.sv
+++ b/tb/rop_tb_pkg.sv
@@ -43,6 +43,7 @@
   int bresp_delay_max;
   int error_pct;
   bit wready_stall;
+  bit bresp_hold;
   axi_record completed [$];
   logic [127:0] memory [longint];
 
@@ -87,6 +88,45 @@
   longint last_progress;
   longint mark_accept;
 
+  // descriptors and done reports
+  longint last_take_edge;
+  int headers_answered;
+  int reports_waiting_max;
+  int waiting_at_take [int];
+
+  // attributes that only a copy with CTRL.enable 0 holds
+  bit watch_attr;
+  logic [10:0] forbidden_attr;
+  int forbidden_bursts;
+
+  // per-slice queues at the top, followed from the ports
+  typedef struct {
+    bit writes;
+    longint taken;
+  } queue_entry_t;
+
+  bit queue_watch;
+  queue_entry_t queue_entries [SLICES][$];
+  int queue_head [SLICES];
+  longint queue_sends [SLICES][$];
+  int queue_command_writes [SLICES][$];
+  int queue_completed [SLICES];
+  int queue_write_base [SLICES];
+  int queue_writes_after [SLICES][longint];
+  longint queue_last_edge;
+  int queue_put_slice [2];
+  int queue_full_slice;
+  int queue_full_count;
+  int queue_full_edges [SLICES];
+  int queue_pair_edges [SLICES];
+  int queue_pair_empty_edges [SLICES];
+  int queue_ready_low [SLICES];
+  int queue_most [SLICES];
+  int queue_empty_taken [SLICES];
+  int queue_checked_low;
+  int queue_checked_high;
+  int bank_slice [bank_probe_pkg::MAX_BANKS];
+
   function automatic void fail(string message);
     failures++;
     $display("BENCH FAIL %s: %s (edge %0d, %0t)", test_name, message, bank_probe_pkg::cycle, $realtime);
@@ -110,6 +150,8 @@
     tile_ends[0] = 0;
     tile_ends[1] = 0;
     headers_sent = 0;
+    headers_answered = 0;
+    waiting_at_take.delete();
     expected_error = '0;
     expected_count = '0;
   endfunction
@@ -406,6 +448,7 @@
     bresp_delay_max = 0;
     error_pct = 0;
     wready_stall = 0;
+    bresp_hold = 0;
     config_settled_at = 0;
   endfunction
 
@@ -415,6 +458,266 @@
     descriptor_queue.delete();
   endfunction
 
+  // knobs, register model and scoreboard as at power-up
+  function automatic void clear_bench();
+    reset_knobs();
+    flush_stimulus();
+    fab_regs.reset();
+    job_cfg.reset();
+    forget_tiles();
+    memory.delete();
+    fragments_taken = 0;
+    allow_start = 0;
+    start_forbidden_after = 0;
+    last_progress = now_edge();
+    mark_accept = 0;
+    last_take_edge = -1;
+    reports_waiting_max = 0;
+    watch_attr = 0;
+    forbidden_attr = '0;
+    forbidden_bursts = 0;
+    queue_watch = 0;
+  endfunction
+
+  // a fragment that writes no pixel: no coverage, mask 0, rate 7, or coverage outside the footprint
+  function automatic frag_t empty_frag(int block, int kind);
+    case (kind % 4)
+      0: return block_frag(block, RATE_4X4, 16'h0000, $urandom, 4'hF);
+      1: return block_frag(block, RATE_2X2, 16'hFFFF, $urandom, 4'h0);
+      2: return block_frag(block, RATE_NONE, 16'hFFFF, $urandom, 4'hF);
+      default: return block_frag(block, RATE_2X2, 16'hCCCC, $urandom, 4'hF);
+    endcase
+  endfunction
+
+  // bank writes of one block command, from the actions per quad
+  function automatic int command_writes(logic [15:0] pixels, logic [3:0] mask, logic [1:0] tags [4]);
+    int writes;
+    writes = 0;
+    if (mask == 4'd0) begin
+      return 0;
+    end
+    for (int q = 0; q < 4; q++) begin
+      logic [3:0] quad;
+      quad = quad_bits(pixels, q);
+      if (quad == 4'hF) begin
+        writes += (mask != 4'hF && tags[q] == TAG_FINE) ? 4 : 1;
+      end else if (quad != 4'd0) begin
+        writes += (tags[q] == TAG_FINE) ? $countones(quad) : 4;
+      end
+    end
+    return writes;
+  endfunction
+
+  function automatic int bank_in_slice(int id);
+    string name;
+    name = bank_probe_pkg::name[id];
+    for (int i = 0; i + 6 < name.len(); i++) begin
+      if (name.substr(i, i + 5) == "u_bank" && name[i + 6] >= "0" && name[i + 6] <= "3") begin
+        return int'(name[i + 6]) - int'("0");
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic int slice_writes_total(int slice);
+    int count;
+    count = 0;
+    for (int id = 0; id < bank_probe_pkg::banks; id++) begin
+      if (bank_slice[id] == slice) begin
+        count += bank_probe_pkg::writes[id];
+      end
+    end
+    return count;
+  endfunction
+
+  // A queue loses at most one entry a cycle from its head, a fragment that writes no pixel as soon
+  // as it is there and a block command only with a credit of its slice. The credit comes back as the
+  // command enters the slice's lookup register, which is one edge after it was sent or the edge at
+  // which the command ahead leaves with its last bank write, and it can be spent two edges later.
+  function automatic void watch_queues_start();
+    for (int id = 0; id < bank_probe_pkg::banks; id++) begin
+      bank_slice[id] = slice_of_bank(id);
+    end
+    for (int s = 0; s < SLICES; s++) begin
+      queue_entries[s].delete();
+      queue_sends[s].delete();
+      queue_command_writes[s].delete();
+      queue_writes_after[s].delete();
+      queue_head[s] = 0;
+      queue_completed[s] = 0;
+      queue_write_base[s] = slice_writes_total(s);
+      queue_full_edges[s] = 0;
+      queue_pair_edges[s] = 0;
+      queue_pair_empty_edges[s] = 0;
+      queue_ready_low[s] = 0;
+      queue_most[s] = 0;
+      queue_empty_taken[s] = 0;
+    end
+    queue_put_slice = '{-1, -1};
+    queue_full_slice = -1;
+    queue_full_count = 0;
+    queue_checked_low = 0;
+    queue_checked_high = 0;
+    queue_last_edge = now_edge();
+    queue_watch = 1;
+  endfunction
+
+  // ready in the cycle that ends at this edge, against the queues after the edge before
+  function automatic void watch_ready(logic ready0, logic ready1);
+    if (ready0 !== ready1) begin
+      fail($sformatf("frag0_ready %b and frag1_ready %b differ while both ports are open", ready0, ready1));
+    end
+    if (queue_full_slice >= 0) begin
+      queue_checked_low++;
+      if (ready0 !== 1'b0 || ready1 !== 1'b0) begin
+        fail($sformatf("ready is high (port 0 %b, port 1 %b) while the queue of slice %0d holds %0d of its 4 entries",
+                       ready0, ready1, queue_full_slice, queue_full_count));
+      end else begin
+        queue_ready_low[queue_full_slice]++;
+      end
+    end else begin
+      queue_checked_high++;
+      if (ready0 !== 1'b1 || ready1 !== 1'b1) begin
+        fail($sformatf("ready is low (port 0 %b, port 1 %b) while every queue at the top has two free entries", ready0, ready1));
+      end
+    end
+  endfunction
+
+  // a taken fragment, before the model applies it
+  function automatic void watch_put(int port, frag_t f, rop_tile tile);
+    logic [15:0] pixels;
+    logic [1:0] tags [4];
+    int block;
+    int slice;
+    int total;
+    block = block_of(f);
+    slice = owner_slice(block);
+    pixels = written_pixels(f);
+    queue_entries[slice].push_back('{pixels != 16'd0, now_edge()});
+    queue_put_slice[port] = slice;
+    if (pixels == 16'd0) begin
+      queue_empty_taken[slice]++;
+      return;
+    end
+    for (int q = 0; q < 4; q++) begin
+      tags[q] = tile.tag[block][q];
+    end
+    total = (queue_command_writes[slice].size() > 0) ? queue_command_writes[slice][$] : 0;
+    queue_command_writes[slice].push_back(total + command_writes(pixels, f.mask, tags));
+  endfunction
+
+  function automatic int sent_by(int slice, longint last);
+    int count;
+    count = queue_sends[slice].size();
+    while (count > 0 && queue_sends[slice][count - 1] > last) begin
+      count--;
+    end
+    return count;
+  endfunction
+
+  // the pop of this edge, then the expected ready of the next cycle
+  function automatic void watch_edge();
+    longint now;
+    now = now_edge();
+    queue_last_edge = now;
+    queue_full_slice = -1;
+    queue_full_count = 0;
+    for (int s = 0; s < SLICES; s++) begin
+      int head;
+      int count;
+      head = queue_head[s];
+      if (queue_writes_after[s].exists(now - 2)) begin
+        while (queue_completed[s] < queue_command_writes[s].size() &&
+               queue_command_writes[s][queue_completed[s]] <= queue_writes_after[s][now - 2]) begin
+          queue_completed[s]++;
+        end
+      end
+      if (head < queue_entries[s].size() && queue_entries[s][head].taken < now) begin
+        if (!queue_entries[s][head].writes) begin
+          queue_head[s]++;
+        end else begin
+          int entered;
+          entered = sent_by(s, now - 3);
+          if (entered > queue_completed[s] + 1) begin
+            entered = queue_completed[s] + 1;
+          end
+          if (queue_sends[s].size() < 4 + entered) begin
+            queue_sends[s].push_back(now);
+            queue_head[s]++;
+          end
+        end
+      end
+      count = queue_entries[s].size() - queue_head[s];
+      if (count >= 3) begin
+        queue_full_edges[s]++;
+        if (queue_full_slice < 0) begin
+          queue_full_slice = s;
+          queue_full_count = count;
+        end
+        if (queue_put_slice[0] == s && queue_put_slice[1] == s) begin
+          queue_pair_edges[s]++;
+          for (int i = queue_head[s]; i < queue_entries[s].size(); i++) begin
+            if (!queue_entries[s][i].writes) begin
+              queue_pair_empty_edges[s]++;
+              break;
+            end
+          end
+        end
+      end
+      if (count > queue_most[s]) begin
+        queue_most[s] = count;
+      end
+    end
+    queue_put_slice = '{-1, -1};
+  endfunction
+
+  // bank writes of each slice after the last edge
+  function automatic void watch_sample();
+    for (int s = 0; s < SLICES; s++) begin
+      queue_writes_after[s][queue_last_edge] = slice_writes_total(s) - queue_write_base[s];
+      if (queue_writes_after[s].exists(queue_last_edge - 8)) begin
+        queue_writes_after[s].delete(queue_last_edge - 8);
+      end
+    end
+  endfunction
+
+  // constant blocks of FINE quads: pixel p of every quad of a block in turn, all in the block's color,
+  // with a gap before every sixth fragment of a port
+  function automatic void push_fine_tile(int salt, int rounds);
+    logic [15:0] patterns [4];
+    int count [2];
+    patterns = '{16'h0505, 16'h0A0A, 16'h5050, 16'hA0A0};
+    count = '{0, 0};
+    for (int r = 0; r < rounds; r++) begin
+      for (int p = 0; p < 4; p++) begin
+        for (int b = 0; b < TILE_BLOCKS; b++) begin
+          logic [31:0] color;
+          int port;
+          color = {8'(b), 8'(salt * 61), 8'(b * 7 + salt), 8'(255 - b)};
+          port = b % 2;
+          port_queue[port].push_back('{block_frag(b, RATE_4X4, patterns[p], color, 4'hF), (count[port] % 6 == 5) ? 1 : 0});
+          count[port]++;
+        end
+      end
+    end
+  endfunction
+
+  // bank reads of one classification pass, from the tags
+  function automatic int pass_reads(rop_tile tile, int slice, int bank);
+    int reads;
+    reads = 0;
+    for (int b = 0; b < TILE_BLOCKS; b++) begin
+      if (owner_slice(b) == slice) begin
+        for (int q = 0; q < 4; q++) begin
+          if (tile.tag[b][q] == TAG_FINE || (tile.tag[b][q] == TAG_COARSE && q == bank)) begin
+            reads++;
+          end
+        end
+      end
+    end
+    return reads;
+  endfunction
+
   `include "rop_bench.svh"
 
 endpackage
