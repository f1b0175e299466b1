`timescale 1ns/1ps

module packer_tb;
  import rop_ref_pkg::*;

  class tile_job;
    int          number;
    rop_tile     tile;
    logic [1:0]  mode [TILE_BLOCKS];
    logic [39:0] payload_addr;
    logic [39:0] header_addr;
    logic [3:0]  cache;
    logic [2:0]  prot;
    logic [3:0]  id;
    bit          timed;
    int          late_slice;
    rop_burst    bursts [$];
    int          start_cycle;
    int          last_response_cycle;
  endclass

  class sent_burst;
    rop_burst    burst;
    tile_job     job;
    bit          header;
    int          beat;
  endclass

  class response;
    int          due;
    logic [1:0]  resp;
    bit          header;
    tile_job     job;
  endclass

  logic             clk = 1'b0;
  logic             rst_in_n = 1'b0;
  logic             scan_en = 1'b0;

  logic [7:0]       up_mode_valid;
  logic [7:0][4:0]  up_mode_block;
  logic [7:0][1:0]  up_mode;
  logic [7:0]       up_drain_valid;
  logic [7:0]       up_drain_two;
  logic [7:0][63:0] up_drain_data;
  logic [7:0]       dn_drain_credit;

  logic             drain_start;
  logic [39:0]      drain_payload_addr;
  logic [39:0]      drain_header_addr;
  logic [3:0]       drain_cache;
  logic [2:0]       drain_prot;
  logic [3:0]       drain_id;

  logic             burst_valid;
  logic             burst_ready;
  logic [39:0]      burst_addr;
  logic [3:0]       burst_len;
  logic             burst_header;
  logic [3:0]       burst_cache;
  logic [2:0]       burst_prot;
  logic [3:0]       burst_id;
  logic             beat_valid;
  logic             beat_ready;
  logic [127:0]     beat_data;
  logic [3:0]       beat_words;
  logic             beat_last;
  logic             beat_header;

  logic             header_sent;
  logic             tile_done;
  logic             bresp_error;
  logic [1:0]       bresp_code;

  logic             axi_awvalid;
  logic             axi_awready;
  logic [39:0]      axi_awaddr;
  logic [7:0]       axi_awlen;
  logic [3:0]       axi_awid;
  logic [3:0]       axi_awcache;
  logic [2:0]       axi_awprot;
  logic             axi_wvalid;
  logic             axi_wready;
  logic [127:0]     axi_wdata;
  logic [15:0]      axi_wstrb;
  logic             axi_wlast;
  logic             axi_bvalid;
  logic             axi_bready;
  logic [3:0]       axi_bid;
  logic [1:0]       axi_bresp;

  always #0.5 clk = ~clk;

  write_packer u_packer (
    .clk                (clk),
    .rst_in_n           (rst_in_n),
    .scan_en            (scan_en),
    .up_mode_valid      (up_mode_valid),
    .up_mode_block      (up_mode_block),
    .up_mode            (up_mode),
    .up_drain_valid     (up_drain_valid),
    .up_drain_two       (up_drain_two),
    .up_drain_data      (up_drain_data),
    .dn_drain_credit    (dn_drain_credit),
    .drain_start        (drain_start),
    .drain_payload_addr (drain_payload_addr),
    .drain_header_addr  (drain_header_addr),
    .drain_cache        (drain_cache),
    .drain_prot         (drain_prot),
    .drain_id           (drain_id),
    .burst_valid        (burst_valid),
    .burst_ready        (burst_ready),
    .burst_addr         (burst_addr),
    .burst_len          (burst_len),
    .burst_header       (burst_header),
    .burst_cache        (burst_cache),
    .burst_prot         (burst_prot),
    .burst_id           (burst_id),
    .beat_valid         (beat_valid),
    .beat_ready         (beat_ready),
    .beat_data          (beat_data),
    .beat_words         (beat_words),
    .beat_last          (beat_last),
    .beat_header        (beat_header)
  );

  axi_wr_master u_master (
    .clk          (clk),
    .rst_in_n     (rst_in_n),
    .burst_valid  (burst_valid),
    .burst_ready  (burst_ready),
    .burst_addr   (burst_addr),
    .burst_len    (burst_len),
    .burst_header (burst_header),
    .burst_cache  (burst_cache),
    .burst_prot   (burst_prot),
    .burst_id     (burst_id),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_data    (beat_data),
    .beat_words   (beat_words),
    .beat_last    (beat_last),
    .beat_header  (beat_header),
    .header_sent  (header_sent),
    .tile_done    (tile_done),
    .bresp_error  (bresp_error),
    .bresp_code   (bresp_code),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awid     (axi_awid),
    .axi_awcache  (axi_awcache),
    .axi_awprot   (axi_awprot),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp)
  );

  // test settings
  int          cycle;
  int          errors;
  int          aw_ready_percent;
  int          w_ready_percent;
  int          b_delay_max;
  int          error_percent;
  int          send_percent;
  int          start_gap_max;
  int          tiles_done;
  int          beats_checked;
  int          error_responses;
  int          drain_figure;

  // tile sequencer
  tile_job     pending [$];
  tile_job     started [$];
  bit          header_wait;
  int          next_start;
  int          job_count;

  // slices
  int          credit [8];
  int          modes_sent [8];
  int          mode_due [8][$];
  logic [1:0]  mode_value [8][$];
  logic [63:0] entry_data [8][$];
  logic        entry_two [8][$];
  int          entry_local [8][$];
  bit          slice_timed;

  // axi slave
  sent_burst   expected [$];
  sent_burst   addressed [$];
  response     responses [$];
  response     offered;
  int          waiting;
  bit          aw_held;
  logic [39:0] aw_held_addr;
  logic [7:0]  aw_held_len;
  bit          w_held;
  logic [127:0] w_held_data;
  logic [15:0] w_held_strb;
  logic        w_held_last;
  bit          expect_header_sent;
  bit          expect_tile_done;
  bit          expect_error;
  logic [1:0]  expect_code;
  bit          reset_seen;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic int chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // tile contents: 0 mixed, 1 raw, 2 constant, 3 plane
  function automatic tile_job make_job(int kind, bit timed);
    tile_job job;
    job = new();
    job.number = job_count++;
    job.tile = new(32'h0);
    job.timed = timed;
    job.late_slice = (!timed && chance(30)) ? $urandom_range(7) : -1;
    for (int b = 0; b < TILE_BLOCKS; b++) begin
      int pick;
      logic [31:0] base;
      logic [7:0] step_x [4];
      logic [7:0] step_y [4];
      pick = (kind == 0) ? $urandom_range(2) : (kind == 1) ? 2 : (kind == 2) ? 0 : 1;
      base = $urandom();
      for (int c = 0; c < 4; c++) begin
        base[8 * c +: 8] = 8'(96 + $urandom_range(63));
        step_x[c] = 8'($urandom_range(20) - 10);
        step_y[c] = 8'($urandom_range(20) - 10);
      end
      step_x[0] = 8'd7;
      for (int y = 0; y < 4; y++) begin
        for (int x = 0; x < 4; x++) begin
          logic [31:0] value;
          if (pick == 0) begin
            value = base;
          end else if (pick == 1) begin
            for (int c = 0; c < 4; c++) begin
              value[8 * c +: 8] = base[8 * c +: 8] + 8'(x) * step_x[c] + 8'(y) * step_y[c];
            end
          end else begin
            value = $urandom();
          end
          job.tile.pixel[TILE_SIZE * (4 * (b / 16) + y) + 4 * (b % 16) + x] = value;
        end
      end
    end
    for (int b = 0; b < TILE_BLOCKS; b++) begin
      job.mode[b] = job.tile.mode(b);
    end
    job.payload_addr = {$urandom_range(255), $urandom()} & 40'hFF_FFFF_FF00;
    job.header_addr = {$urandom_range(255), $urandom()} & 40'hFF_FFFF_FFC0;
    job.cache = 4'($urandom());
    job.prot = 3'($urandom());
    job.id = 4'($urandom());
    job.tile.bursts(job.payload_addr, job.header_addr, 16'd0, job.bursts);
    return job;
  endfunction

  // slice model: modes in local order, then entries under credit
  function automatic void load_slices(tile_job job);
    for (int s = 0; s < SLICES; s++) begin
      int due;
      due = cycle + 10;
      if (mode_due[s].size() != 0 || entry_data[s].size() != 0) begin
        fail($sformatf("slice %0d still holds work of the previous tile", s));
      end
      modes_sent[s] = 0;
      for (int l = 0; l < 32; l++) begin
        int b;
        logic [31:0] words [$];
        b = 32 * (l / 4) + 16 * (s / 4) + 4 * (l % 4) + (s % 4);
        // a late last mode leaves the bursts waiting on the final count
        mode_due[s].push_back((s == job.late_slice && l == 31) ? due + 300 : due);
        due += job.timed ? 4 : $urandom_range(8);
        mode_value[s].push_back(job.mode[b]);
        job.tile.block_words(b, words);
        for (int w = 0; w < words.size(); w += 2) begin
          bit two;
          two = w + 1 < words.size();
          entry_data[s].push_back({two ? words[w + 1] : 32'($urandom()), words[w]});
          entry_two[s].push_back(two);
          entry_local[s].push_back(l);
        end
      end
    end
  endfunction

  function automatic void clear_models();
    pending.delete();
    started.delete();
    expected.delete();
    addressed.delete();
    responses.delete();
    offered = null;
    waiting = 0;
    header_wait = 0;
    aw_held = 0;
    w_held = 0;
    expect_header_sent = 0;
    expect_tile_done = 0;
    expect_error = 0;
    for (int s = 0; s < SLICES; s++) begin
      credit[s] = 8;
      modes_sent[s] = 0;
      mode_due[s].delete();
      mode_value[s].delete();
      entry_data[s].delete();
      entry_two[s].delete();
      entry_local[s].delete();
    end
  endfunction

  always @(posedge clk) begin
    cycle++;

    if (!rst_in_n) begin
      if (reset_seen && (axi_awvalid || axi_wvalid || axi_bready)) begin
        fail("valid or ready output high in reset");
      end
      reset_seen = 1;
      clear_models();
      up_mode_valid <= '0;
      up_drain_valid <= '0;
      drain_start <= 1'b0;
      axi_bvalid <= 1'b0;
    end else begin
      bit aw_hs;
      bit w_hs;
      bit b_hs;
      reset_seen = 0;
      aw_hs = axi_awvalid && axi_awready;
      w_hs = axi_wvalid && axi_wready;
      b_hs = axi_bvalid && axi_bready;

      // pulses to the sequencer
      if (header_sent !== expect_header_sent) begin
        fail($sformatf("header_sent %b, expected %b", header_sent, expect_header_sent));
      end
      if (tile_done !== expect_tile_done) begin
        fail($sformatf("tile_done %b, expected %b", tile_done, expect_tile_done));
      end
      if (bresp_error !== expect_error || (expect_error && bresp_code !== expect_code)) begin
        fail($sformatf("bresp_error %b code %0d, expected %b code %0d", bresp_error, bresp_code, expect_error, expect_code));
      end
      expect_header_sent = 0;
      expect_tile_done = 0;
      expect_error = 0;
      if (tile_done) begin
        tiles_done++;
      end

      // channel rules
      if (axi_bready !== (waiting > 0)) begin
        fail($sformatf("bready %b with %0d bursts waiting", axi_bready, waiting));
      end
      if (aw_held && !(axi_awvalid && axi_awaddr == aw_held_addr && axi_awlen == aw_held_len)) begin
        fail("address changed or withdrawn before it was taken");
      end
      if (w_held && !(axi_wvalid && axi_wdata == w_held_data && axi_wstrb == w_held_strb && axi_wlast == w_held_last)) begin
        fail("beat changed or withdrawn before it was taken");
      end
      if (axi_wvalid && addressed.size() == 0) begin
        fail("beat offered before its address was taken");
      end
      aw_held = axi_awvalid && !axi_awready;
      aw_held_addr = axi_awaddr;
      aw_held_len = axi_awlen;
      w_held = axi_wvalid && !axi_wready;
      w_held_data = axi_wdata;
      w_held_strb = axi_wstrb;
      w_held_last = axi_wlast;

      // write data
      if (w_hs && addressed.size() != 0) begin
        sent_burst current;
        current = addressed[0];
        if (axi_wstrb !== current.burst.strb[current.beat]) begin
          fail($sformatf("tile %0d burst at %h beat %0d strobes %h, expected %h", current.job.number,
                         current.burst.addr, current.beat, axi_wstrb, current.burst.strb[current.beat]));
        end
        for (int k = 0; k < 16; k++) begin
          if (current.burst.strb[current.beat][k] && axi_wdata[8 * k +: 8] !== current.burst.data[current.beat][8 * k +: 8]) begin
            fail($sformatf("tile %0d burst at %h beat %0d data %h, expected %h", current.job.number,
                           current.burst.addr, current.beat, axi_wdata, current.burst.data[current.beat]));
            break;
          end
        end
        if (axi_wlast !== (current.beat == int'(current.burst.len))) begin
          fail($sformatf("tile %0d burst at %h beat %0d wlast %b", current.job.number, current.burst.addr, current.beat, axi_wlast));
        end
        current.beat++;
        beats_checked++;
        if (current.beat > int'(current.burst.len)) begin
          response next;
          next = new();
          next.due = cycle + 1 + $urandom_range(b_delay_max);
          next.resp = chance(error_percent) ? 2'($urandom_range(2, 3)) : 2'($urandom_range(1));
          next.header = current.header;
          next.job = current.job;
          responses.push_back(next);
          void'(addressed.pop_front());
          expect_header_sent = current.header;
        end
      end

      // write address
      if (aw_hs) begin
        if (expected.size() == 0) begin
          fail($sformatf("unexpected burst at %h", axi_awaddr));
        end else begin
          sent_burst next;
          next = expected.pop_front();
          if (axi_awaddr !== next.burst.addr || axi_awlen !== next.burst.len) begin
            fail($sformatf("tile %0d burst at %h len %0d, expected %h len %0d", next.job.number, axi_awaddr, axi_awlen,
                           next.burst.addr, next.burst.len));
          end
          if (axi_awid !== next.job.id || axi_awcache !== next.job.cache || axi_awprot !== next.job.prot) begin
            fail("burst attributes differ from the tile's");
          end
          addressed.push_back(next);
        end
        waiting++;
        if (waiting > 8) begin
          fail($sformatf("%0d bursts waiting for a response", waiting));
        end
      end

      // write response
      if (b_hs) begin
        waiting--;
        offered.job.last_response_cycle = cycle;
        expect_error = offered.resp[1];
        error_responses += int'(offered.resp[1]);
        expect_code = offered.resp;
        if (offered.header) begin
          expect_tile_done = 1;
          if (started.size() == 0 || started[0] != offered.job) begin
            fail("response of a tile out of order");
          end else begin
            void'(started.pop_front());
          end
        end
        offered = null;
      end
      if (offered == null && responses.size() != 0 && responses[0].due <= cycle) begin
        offered = responses.pop_front();
        axi_bvalid <= 1'b1;
        axi_bresp <= offered.resp;
        axi_bid <= offered.job.id;
      end else if (offered == null) begin
        axi_bvalid <= 1'b0;
        axi_bresp <= 2'($urandom());
      end
      axi_awready <= chance(aw_ready_percent);
      axi_wready <= chance(w_ready_percent);

      // tile sequencer
      drain_start <= 1'b0;
      if (header_sent) begin
        header_wait = 0;
        next_start = cycle + $urandom_range(start_gap_max);
      end
      if (!header_wait && pending.size() != 0 && cycle >= next_start) begin
        tile_job job;
        job = pending.pop_front();
        job.start_cycle = cycle;
        drain_start <= 1'b1;
        drain_payload_addr <= job.payload_addr;
        drain_header_addr <= job.header_addr;
        drain_cache <= job.cache;
        drain_prot <= job.prot;
        drain_id <= job.id;
        header_wait = 1;
        started.push_back(job);
        load_slices(job);
        for (int n = 0; n < job.bursts.size(); n++) begin
          sent_burst next;
          next = new();
          next.burst = job.bursts[n];
          next.job = job;
          next.header = n == job.bursts.size() - 1;
          next.beat = 0;
          expected.push_back(next);
        end
      end

      // slices
      for (int s = 0; s < SLICES; s++) begin
        bit send_mode;
        bit send_entry;
        if (dn_drain_credit[s]) begin
          credit[s]++;
          if (credit[s] > 8) begin
            fail($sformatf("slice %0d got more than eight drain credits", s));
          end
        end
        send_mode = mode_due[s].size() != 0 && mode_due[s][0] <= cycle && chance(send_percent);
        up_mode_valid[s] <= send_mode;
        up_mode_block[s] <= 5'(modes_sent[s]);
        up_mode[s] <= send_mode ? mode_value[s][0] : 2'($urandom());
        if (send_mode) begin
          void'(mode_due[s].pop_front());
          void'(mode_value[s].pop_front());
          modes_sent[s]++;
        end
        send_entry = entry_data[s].size() != 0 && credit[s] > 0 && entry_local[s][0] < modes_sent[s] && chance(send_percent);
        up_drain_valid[s] <= send_entry;
        up_drain_two[s] <= send_entry ? entry_two[s][0] : 1'($urandom());
        up_drain_data[s] <= send_entry ? entry_data[s][0] : {$urandom(), $urandom()};
        if (send_entry) begin
          void'(entry_data[s].pop_front());
          void'(entry_two[s].pop_front());
          void'(entry_local[s].pop_front());
          credit[s]--;
        end
      end
    end
  end

  task automatic wait_idle(int limit);
    int stop;
    stop = cycle + limit;
    while ((pending.size() != 0 || started.size() != 0) && cycle < stop) begin
      @(posedge clk);
    end
    if (pending.size() != 0 || started.size() != 0) begin
      fail($sformatf("%0d tiles not done after %0d cycles", pending.size() + started.size(), limit));
    end
    repeat (5) @(posedge clk);
  endtask

  task automatic apply_reset(int length);
    @(negedge clk);
    rst_in_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_in_n = 1'b1;
  endtask

  initial begin
    int seed;
    int tiles;
    tile_job job;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("tiles=%d", tiles)) begin
      tiles = 12;
    end
    errors = 0;
    cycle = 0;
    job_count = 0;
    tiles_done = 0;
    beats_checked = 0;
    error_responses = 0;
    next_start = 0;
    up_mode_valid = '0;
    up_mode_block = '0;
    up_mode = '0;
    up_drain_valid = '0;
    up_drain_two = '0;
    up_drain_data = '0;
    drain_start = 1'b0;
    drain_payload_addr = '0;
    drain_header_addr = '0;
    drain_cache = '0;
    drain_prot = '0;
    drain_id = '0;
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_bvalid = 1'b0;
    axi_bid = '0;
    axi_bresp = '0;
    clear_models();
    repeat (4) @(negedge clk);
    rst_in_n = 1'b1;
    repeat (3) @(negedge clk);

    // fully raw tile, slave always ready, slices at the encoder's rate
    aw_ready_percent = 100;
    w_ready_percent = 100;
    b_delay_max = 0;
    error_percent = 0;
    send_percent = 100;
    start_gap_max = 0;
    job = make_job(1, 1);
    pending.push_back(job);
    wait_idle(3000);
    drain_figure = job.last_response_cycle - job.start_cycle;
    $display("raw tile: drain_start to last response %0d cycles", drain_figure);
    // The swap comes a few cycles after the tile end, which leaves 1,100 cycles in all.
    if (drain_figure > 1090) begin
      fail($sformatf("raw tile took %0d cycles", drain_figure));
    end

    // each kind of tile, then random tiles against a slow slave with errors
    aw_ready_percent = 60;
    w_ready_percent = 70;
    b_delay_max = 40;
    error_percent = 10;
    send_percent = 70;
    start_gap_max = 30;
    for (int kind = 1; kind < 4; kind++) begin
      pending.push_back(make_job(kind, 0));
    end
    for (int n = 0; n < tiles; n++) begin
      pending.push_back(make_job(0, 0));
    end
    wait_idle(200000);

    // back to back with a fast slave and slow responses
    aw_ready_percent = 100;
    w_ready_percent = 100;
    b_delay_max = 120;
    start_gap_max = 0;
    send_percent = 100;
    for (int n = 0; n < 3; n++) begin
      pending.push_back(make_job(n == 0 ? 1 : 0, 0));
    end
    wait_idle(20000);

    // reset in the middle of a tile, then one more tile
    aw_ready_percent = 80;
    w_ready_percent = 80;
    b_delay_max = 10;
    pending.push_back(make_job(0, 0));
    repeat (300) @(posedge clk);
    apply_reset(2);
    repeat (3) @(negedge clk);
    pending.push_back(make_job(0, 0));
    wait_idle(20000);

    $display("%0d cycles, %0d tiles done, %0d beats checked, %0d error responses", cycle, tiles_done, beats_checked,
             error_responses);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $error("FAIL");
    end
    $finish;
  end

endmodule
