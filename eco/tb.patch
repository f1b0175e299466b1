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
@@ -235,9 +238,18 @@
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
@@ -279,9 +291,24 @@
           end
         end
       end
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
     end
   end
 
@@ -320,16 +347,10 @@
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
@@ -1043,6 +1043,420 @@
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
     task run(string name);
       case (name)
         "workload": test_workload();
@@ -1055,6 +1469,12 @@
         "reset_fab": test_reset_fab();
         "reset_both": test_reset_both();
         "random": test_random();
+        "enable_reset_fab": test_enable_reset_fab();
+        "enable_clear": test_enable_clear();
+        "enable_reset_both": test_enable_reset_both();
+        "reports_waiting": test_reports_waiting();
+        "status_gpu_reset": test_status_gpu_reset();
+        "handshake_errata": test_handshake_errata();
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
 
@@ -87,6 +88,17 @@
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
   function automatic void fail(string message);
     failures++;
     $display("BENCH FAIL %s: %s (edge %0d, %0t)", test_name, message, bank_probe_pkg::cycle, $realtime);
@@ -110,6 +122,8 @@
     tile_ends[0] = 0;
     tile_ends[1] = 0;
     headers_sent = 0;
+    headers_answered = 0;
+    waiting_at_take.delete();
     expected_error = '0;
     expected_count = '0;
   endfunction
@@ -406,6 +420,7 @@
     bresp_delay_max = 0;
     error_pct = 0;
     wready_stall = 0;
+    bresp_hold = 0;
     config_settled_at = 0;
   endfunction
 
@@ -415,6 +430,26 @@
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
+  endfunction
+
   `include "rop_bench.svh"
 
 endpackage
