`timescale 1ns/1ps

module front_tb;

  typedef struct packed {
    logic [4:0]  quad_x;
    logic [4:0]  quad_y;
    logic [2:0]  rate;
    logic [15:0] coverage;
    logic [31:0] color;
    logic [3:0]  mask;
    logic        tile_end;
  } fragment_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [4:0]  block;
    logic [15:0] pixels;
    logic [31:0] color;
    logic [3:0]  mask;
  } command_t;

  typedef struct {
    command_t command;
    int       accepted;
  } pending_t;

  typedef struct {
    logic [7:0]  x;
    logic [7:0]  y;
    logic [39:0] payload_addr;
    logic [39:0] header_addr;
    logic [3:0]  cache;
    logic [2:0]  prot;
    logic [3:0]  id;
  } tile_t;

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_SWAP = 2'd2;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #0.5 clk = ~clk;

  // stimulus
  logic        port_valid [2];
  fragment_t   port_data [2];
  logic        bin_tile_valid;
  logic [7:0]  bin_tile_x;
  logic [7:0]  bin_tile_y;
  logic        bin_done_ready;
  logic [7:0]  up_credit;
  logic [7:0]  up_buf_free;
  logic        header_sent;
  logic        tile_done;
  logic        bresp_error;
  logic [1:0]  bresp_code;
  logic        cfg_synced;
  logic        cfg_enable;
  logic [31:0] cfg_clear_color;
  logic [7:0]  cfg_width;
  logic [39:6] cfg_header_base;
  logic [39:8] cfg_payload_base;
  logic [3:0]  cfg_cache;
  logic [2:0]  cfg_prot;
  logic [3:0]  cfg_id;
  logic        cfg_err_clear;

  // units under test
  logic              port_ready [2];
  logic              cmd_taken [2];
  logic              cmd_valid [2];
  logic [2:0]        cmd_slice [2];
  logic [4:0]        cmd_block [2];
  logic [15:0]       cmd_pixels [2];
  logic [31:0]       cmd_color [2];
  logic [3:0]        cmd_mask [2];
  logic              tile_end_taken [2];
  logic              tile_open;
  logic              space_ok;
  logic              bcast_valid;
  logic [1:0]        bcast_kind;
  logic [31:0]       bcast_color;
  logic              bcast_ready;
  logic [7:0]        dn_valid;
  logic [7:0][1:0]   dn_kind;
  logic [7:0][4:0]   dn_block;
  logic [7:0][15:0]  dn_pixels;
  logic [7:0][31:0]  dn_color;
  logic [7:0][3:0]   dn_mask;
  logic              bin_tile_ready;
  logic              bin_done_valid;
  logic [7:0]        bin_done_x;
  logic [7:0]        bin_done_y;
  logic              drain_start;
  logic [39:0]       drain_payload_addr;
  logic [39:0]       drain_header_addr;
  logic [3:0]        drain_cache;
  logic [2:0]        drain_prot;
  logic [3:0]        drain_id;
  logic              st_busy;
  logic [15:0]       st_tile_count;
  logic              st_err_valid;
  logic [1:0]        st_err_resp;
  logic [7:0]        st_err_x;
  logic [7:0]        st_err_y;

  for (genvar p = 0; p < 2; p++) begin : g_port
    frag_in u_frag_in (
      .clk            (clk),
      .rst_in_n       (rst_n),
      .frag_valid     (port_valid[p]),
      .frag_ready     (port_ready[p]),
      .frag_quad_x    (port_data[p].quad_x),
      .frag_quad_y    (port_data[p].quad_y),
      .frag_rate      (port_data[p].rate),
      .frag_coverage  (port_data[p].coverage),
      .frag_color     (port_data[p].color),
      .frag_mask      (port_data[p].mask),
      .frag_tile_end  (port_data[p].tile_end),
      .tile_open      (tile_open),
      .cfg_synced     (cfg_synced),
      .space_ok       (space_ok),
      .cmd_taken      (cmd_taken[p]),
      .cmd_valid      (cmd_valid[p]),
      .cmd_slice      (cmd_slice[p]),
      .cmd_block      (cmd_block[p]),
      .cmd_pixels     (cmd_pixels[p]),
      .cmd_color      (cmd_color[p]),
      .cmd_mask       (cmd_mask[p]),
      .tile_end_taken (tile_end_taken[p])
    );
  end

  distributor u_distributor (
    .clk         (clk),
    .rst_in_n    (rst_n),
    .cmd0_taken  (cmd_taken[0]),
    .cmd0_valid  (cmd_valid[0]),
    .cmd0_slice  (cmd_slice[0]),
    .cmd0_block  (cmd_block[0]),
    .cmd0_pixels (cmd_pixels[0]),
    .cmd0_color  (cmd_color[0]),
    .cmd0_mask   (cmd_mask[0]),
    .cmd1_taken  (cmd_taken[1]),
    .cmd1_valid  (cmd_valid[1]),
    .cmd1_slice  (cmd_slice[1]),
    .cmd1_block  (cmd_block[1]),
    .cmd1_pixels (cmd_pixels[1]),
    .cmd1_color  (cmd_color[1]),
    .cmd1_mask   (cmd_mask[1]),
    .bcast_valid (bcast_valid),
    .bcast_kind  (bcast_kind),
    .bcast_color (bcast_color),
    .bcast_ready (bcast_ready),
    .space_ok    (space_ok),
    .dn_valid    (dn_valid),
    .dn_kind     (dn_kind),
    .dn_block    (dn_block),
    .dn_pixels   (dn_pixels),
    .dn_color    (dn_color),
    .dn_mask     (dn_mask),
    .up_credit   (up_credit)
  );

  tile_seq u_tile_seq (
    .clk                (clk),
    .rst_in_n           (rst_n),
    .bin_tile_valid     (bin_tile_valid),
    .bin_tile_ready     (bin_tile_ready),
    .bin_tile_x         (bin_tile_x),
    .bin_tile_y         (bin_tile_y),
    .bin_done_valid     (bin_done_valid),
    .bin_done_ready     (bin_done_ready),
    .bin_done_x         (bin_done_x),
    .bin_done_y         (bin_done_y),
    .bcast_valid        (bcast_valid),
    .bcast_kind         (bcast_kind),
    .bcast_color        (bcast_color),
    .bcast_ready        (bcast_ready),
    .tile_open          (tile_open),
    .tile_end_taken0    (tile_end_taken[0]),
    .tile_end_taken1    (tile_end_taken[1]),
    .up_buf_free        (up_buf_free),
    .drain_start        (drain_start),
    .drain_payload_addr (drain_payload_addr),
    .drain_header_addr  (drain_header_addr),
    .drain_cache        (drain_cache),
    .drain_prot         (drain_prot),
    .drain_id           (drain_id),
    .header_sent        (header_sent),
    .tile_done          (tile_done),
    .bresp_error        (bresp_error),
    .bresp_code         (bresp_code),
    .cfg_synced         (cfg_synced),
    .cfg_enable         (cfg_enable),
    .cfg_clear_color    (cfg_clear_color),
    .cfg_width          (cfg_width),
    .cfg_header_base    (cfg_header_base),
    .cfg_payload_base   (cfg_payload_base),
    .cfg_cache          (cfg_cache),
    .cfg_prot           (cfg_prot),
    .cfg_id             (cfg_id),
    .cfg_err_clear      (cfg_err_clear),
    .st_busy            (st_busy),
    .st_tile_count      (st_tile_count),
    .st_err_valid       (st_err_valid),
    .st_err_resp        (st_err_resp),
    .st_err_x           (st_err_x),
    .st_err_y           (st_err_y)
  );

  // reference decode
  function automatic command_t expected_command(fragment_t f, output int slice);
    command_t command;
    int width;
    int height;
    int left;
    int top;
    int block_x;
    int block_y;
    int pixel_x;
    int pixel_y;

    command = '0;
    command.kind = KIND_WRITE;
    command.color = f.color;
    command.mask = f.mask;
    block_x = int'(f.quad_x) / 2;
    block_y = int'(f.quad_y) / 2;
    slice = (block_y % 2) * 4 + block_x % 4;
    command.block = 5'((block_y / 2) * 4 + block_x / 4);
    width = (f.rate == 3'd5 || f.rate == 3'd6) ? 4 : 2;
    height = (f.rate == 3'd4 || f.rate == 3'd6) ? 4 : 2;
    left = 2 * int'(f.quad_x);
    left = left - left % width;
    top = 2 * int'(f.quad_y);
    top = top - top % height;
    for (int y = 0; y < 4; y++) begin
      for (int x = 0; x < 4; x++) begin
        pixel_x = 4 * block_x + x;
        pixel_y = 4 * block_y + y;
        if (f.rate != 3'd7 && f.coverage[4*y+x] && pixel_x >= left && pixel_x < left + width && pixel_y >= top && pixel_y < top + height) begin
          command.pixels[8*(y/2) + 4*(x/2) + 2*(y%2) + x%2] = 1'b1;
        end
      end
    end
    return command;
  endfunction

  // port drivers
  fragment_t port_queue0 [$];
  fragment_t port_queue1 [$];
  logic      port_taken [2];
  int        port_gap_percent = 0;

  logic      flush_request = 1'b0;

  always @(negedge clk) begin
    if (flush_request) begin
      port_queue0.delete();
      port_queue1.delete();
      for (int p = 0; p < 2; p++) begin
        if (port_data[p].tile_end && !port_taken[p]) port_valid[p] <= 1'b0;
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (!port_valid[p] || port_taken[p]) begin
        port_taken[p] = 1'b0;
        port_valid[p] <= 1'b0;
        if ($urandom_range(99) >= port_gap_percent) begin
          if (p == 0 && port_queue0.size() != 0) begin
            port_data[0] <= port_queue0.pop_front();
            port_valid[0] <= 1'b1;
          end
          if (p == 1 && port_queue1.size() != 0) begin
            port_data[1] <= port_queue1.pop_front();
            port_valid[1] <= 1'b1;
          end
        end
      end
    end
  end

  // binner stand-in
  logic [15:0] descriptor_queue [$];
  int          descriptor_gap_percent = 0;
  int          done_ready_percent = 100;

  logic        descriptor_taken = 1'b0;

  always @(negedge clk) begin
    if (flush_request) begin
      descriptor_queue.delete();
      bin_tile_valid <= 1'b0;
    end else if (!bin_tile_valid || descriptor_taken) begin
      descriptor_taken = 1'b0;
      bin_tile_valid <= 1'b0;
      if (descriptor_queue.size() != 0 && $urandom_range(99) >= descriptor_gap_percent) begin
        {bin_tile_y, bin_tile_x} <= descriptor_queue.pop_front();
        bin_tile_valid <= 1'b1;
      end
    end
    bin_done_ready <= $urandom_range(99) < done_ready_percent;
  end

  // model state
  pending_t expected [8][$];
  int       slice_fifo [8];
  int       slice_timer [8];
  logic     slice_rst_n;
  logic     freed [8];
  int       drain_percent [8];
  int       free_delay_max = 40;
  logic     credit_next [8];
  logic     free_next [8];
  tile_t    started [$];
  tile_t    in_flight [$];
  tile_t    reports [$];
  int       done_due [$];
  logic     tile_active;
  logic     awaiting_swap;
  logic     closed [2];
  logic     header_pending;
  int       header_timer;
  int       header_delay_max = 30;
  int       done_delay_max = 60;
  int       last_due;
  logic     header_next;
  logic     done_next;
  logic     error_next;
  logic [1:0] code_next;
  int       error_percent = 20;
  int       clear_percent = 1;
  logic     expect_err_valid;
  logic [1:0] expect_err_resp;
  logic [7:0] expect_err_x;
  logic [7:0] expect_err_y;
  logic [15:0] expect_tile_count;
  logic     count_pending;
  logic     report_counted;
  logic     rst_q;
  logic     synced_q;
  logic     enable_q;
  logic [31:0] tile_color;

  // figures
  int accepted_total;
  int accepted_slice [8];
  int same_slice_pairs;
  int latency_max;
  int latency_last;
  int last_end_cycle;
  int bubble_min;
  int bubble_max;
  logic bubble_open;
  int drains;

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic clear_model();
    for (int s = 0; s < 8; s++) begin
      expected[s].delete();
      slice_fifo[s] = 0;
      slice_timer[s] = -1;
      freed[s] = 1'b1;
      credit_next[s] = 1'b0;
      free_next[s] = 1'b0;
    end
    started.delete();
    in_flight.delete();
    reports.delete();
    done_due.delete();
    tile_active = 1'b0;
    awaiting_swap = 1'b0;
    closed[0] = 1'b0;
    closed[1] = 1'b0;
    header_pending = 1'b0;
    header_timer = -1;
    last_due = 0;
    header_next = 1'b0;
    done_next = 1'b0;
    error_next = 1'b0;
    expect_err_valid = 1'b0;
    expect_tile_count = '0;
    count_pending = 1'b0;
    report_counted = 1'b0;
    bubble_open = 1'b0;
  endtask

  task automatic accept_fragment(int p, fragment_t f);
    command_t command;
    pending_t entry;
    int slice;

    command = expected_command(f, slice);
    if (command.pixels != '0 && f.mask != '0) begin
      entry.command = command;
      entry.accepted = cycle;
      expected[slice].push_back(entry);
      accepted_slice[slice]++;
    end
    accepted_total++;
    if (bubble_open) begin
      bubble_open = 1'b0;
      if (cycle - last_end_cycle < bubble_min) bubble_min = cycle - last_end_cycle;
      if (cycle - last_end_cycle > bubble_max) bubble_max = cycle - last_end_cycle;
    end
    if (f.tile_end) begin
      closed[p] = 1'b1;
    end
  endtask

  task automatic push_broadcast(logic [1:0] kind, logic [31:0] color);
    pending_t entry;

    entry.command = '0;
    entry.command.kind = kind;
    entry.command.color = color;
    entry.accepted = cycle;
    for (int s = 0; s < 8; s++) begin
      expected[s].push_back(entry);
    end
  endtask

  always @(posedge clk) begin
    cycle++;

    // outputs after a reset edge
    if (!rst_q) begin
      if (port_ready[0] || port_ready[1] || bin_tile_ready || bin_done_valid) begin
        fail("ready or valid high after a reset edge");
      end
    end

    // ports open only inside a tile
    for (int p = 0; p < 2; p++) begin
      if (port_ready[p] && !(tile_active && !closed[p] && synced_q)) begin
        fail($sformatf("port %0d ready outside its tile", p));
      end
    end

    // status
    if (rst_q) begin
      if (st_busy != (in_flight.size() != 0)) fail("busy status");
      if (st_tile_count != expect_tile_count) fail($sformatf("tile count %0d, expected %0d", st_tile_count, expect_tile_count));
      if (st_err_valid != expect_err_valid) fail("error valid");
      if (expect_err_valid && {st_err_resp, st_err_x, st_err_y} != {expect_err_resp, expect_err_x, expect_err_y}) fail("error record");
      if (!expect_err_valid && {st_err_resp, st_err_x, st_err_y} != '0) fail("error record not cleared");
      if (bin_done_valid != (reports.size() != 0)) fail("done report valid");
    end

    // drain handoff
    if (drain_start) begin
      tile_t tile;
      if (started.size() == 0) begin
        fail("drain start without a tile");
      end else begin
        tile = started.pop_front();
        if (drain_payload_addr != tile.payload_addr) fail($sformatf("payload address %h, expected %h", drain_payload_addr, tile.payload_addr));
        if (drain_header_addr != tile.header_addr) fail($sformatf("header address %h, expected %h", drain_header_addr, tile.header_addr));
        if ({drain_cache, drain_prot, drain_id} != {tile.cache, tile.prot, tile.id}) fail("drain attributes");
      end
      if (!awaiting_swap) fail("drain start before both tile ends");
      if (header_pending) fail("swap before the previous header was sent");
      for (int s = 0; s < 8; s++) begin
        if (!freed[s]) fail($sformatf("swap before slice %0d freed its buffer", s));
        freed[s] = 1'b0;
      end
      awaiting_swap = 1'b0;
      header_pending = 1'b1;
      header_timer = $urandom_range(header_delay_max);
      last_due = (last_due > cycle + header_timer ? last_due : cycle + header_timer) + 1 + $urandom_range(done_delay_max);
      done_due.push_back(last_due);
      drains++;
    end

    if (bin_tile_ready && !(!tile_active && !awaiting_swap && reports.size() < 2 && synced_q && enable_q)) begin
      fail("descriptor ready while it must not be");
    end

    if (rst_n) begin
      // descriptor
      if (bin_tile_valid && bin_tile_ready) begin
        tile_t tile;
        logic [15:0] index;
        descriptor_taken = 1'b1;
        index = 16'(bin_tile_y) * 16'(cfg_width) + 16'(bin_tile_x);
        tile.x = bin_tile_x;
        tile.y = bin_tile_y;
        tile.payload_addr = {cfg_payload_base, 8'd0} + {10'd0, index, 14'd0};
        tile.header_addr = {cfg_header_base, 6'd0} + {18'd0, index, 6'd0};
        tile.cache = cfg_cache;
        tile.prot = cfg_prot;
        tile.id = cfg_id;
        started.push_back(tile);
        in_flight.push_back(tile);
        push_broadcast(KIND_START, cfg_clear_color);
        tile_active = 1'b1;
        closed[0] = 1'b0;
        closed[1] = 1'b0;
      end

      // fragments, port 0 first
      if (port_valid[0] && port_ready[0]) begin
        port_taken[0] = 1'b1;
        accept_fragment(0, port_data[0]);
      end
      if (port_valid[1] && port_ready[1]) begin
        int slice0;
        int slice1;
        command_t command0;
        command_t command1;
        port_taken[1] = 1'b1;
        accept_fragment(1, port_data[1]);
        command0 = expected_command(port_data[0], slice0);
        command1 = expected_command(port_data[1], slice1);
        if (port_taken[0] && slice0 == slice1 && command0.pixels != '0 && command1.pixels != '0 && port_data[0].mask != '0 && port_data[1].mask != '0) begin
          same_slice_pairs++;
        end
      end
      if (tile_active && closed[0] && closed[1]) begin
        push_broadcast(KIND_SWAP, 32'd0);
        tile_active = 1'b0;
        awaiting_swap = 1'b1;
        last_end_cycle = cycle;
        bubble_open = 1'b1;
      end

      // done reports
      if (bin_done_valid && bin_done_ready) begin
        if (reports.size() == 0) begin
          fail("done report without a finished tile");
        end else begin
          tile_t tile;
          tile = reports.pop_front();
          if (bin_done_x != tile.x || bin_done_y != tile.y) fail("done report coordinates");
        end
        report_counted = 1'b1;
      end

      // error record, clear first
      if (cfg_err_clear) begin
        expect_err_valid = 1'b0;
      end else if (bresp_error && !expect_err_valid) begin
        expect_err_valid = 1'b1;
        expect_err_resp = bresp_code;
        expect_err_x = in_flight[0].x;
        expect_err_y = in_flight[0].y;
      end
      if (tile_done) begin
        if (in_flight.size() == 0) begin
          fail("tile done without a tile");
        end else begin
          reports.push_back(in_flight.pop_front());
        end
      end
      if (header_sent) begin
        header_pending = 1'b0;
      end
    end

    // slices
    for (int s = 0; s < 8; s++) begin
      if (up_buf_free[s]) begin
        freed[s] = 1'b1;
      end
      if (dn_valid[s] && slice_rst_n) begin
        command_t command;
        command = {dn_kind[s], dn_block[s], dn_pixels[s], dn_color[s], dn_mask[s]};
        if (expected[s].size() == 0) begin
          fail($sformatf("slice %0d got an unexpected command %h", s, command));
        end else begin
          pending_t entry;
          entry = expected[s].pop_front();
          if (entry.command.kind == KIND_SWAP) begin
            if (command.kind != KIND_SWAP) fail($sformatf("slice %0d got %h, expected a swap", s, command));
            slice_timer[s] = 1 + $urandom_range(free_delay_max);
          end else if (command !== entry.command) begin
            fail($sformatf("slice %0d got %h, expected %h", s, command, entry.command));
          end
          if (entry.command.kind == KIND_WRITE) begin
            latency_last = cycle - entry.accepted;
            if (latency_last > latency_max) latency_max = latency_last;
          end
        end
        slice_fifo[s]++;
        if (slice_fifo[s] > 4) fail($sformatf("slice %0d input FIFO overflow", s));
      end
      credit_next[s] = 1'b0;
      if (slice_fifo[s] != 0 && $urandom_range(99) < drain_percent[s]) begin
        slice_fifo[s]--;
        credit_next[s] = 1'b1;
      end
      free_next[s] = 1'b0;
      if (slice_timer[s] == 0) begin
        free_next[s] = 1'b1;
      end
      if (slice_timer[s] >= 0) begin
        slice_timer[s]--;
      end
    end

    // packer stand-in
    header_next = 1'b0;
    if (header_timer == 0) begin
      header_next = 1'b1;
    end
    if (header_timer >= 0) begin
      header_timer--;
    end
    done_next = 1'b0;
    error_next = 1'b0;
    if (done_due.size() != 0 && done_due[0] <= cycle && !header_next && !header_pending) begin
      void'(done_due.pop_front());
      done_next = 1'b1;
      error_next = $urandom_range(99) < error_percent;
      code_next = 2'd2 + 2'($urandom_range(1));
    end

    // the tile count follows a taken report by one edge
    if (count_pending) begin
      expect_tile_count++;
    end
    count_pending = report_counted;
    report_counted = 1'b0;

    // reset
    if (!rst_n) begin
      clear_model();
    end
    slice_rst_n = rst_n;
    rst_q <= rst_n;
    synced_q <= cfg_synced;
    enable_q <= cfg_enable;
  end

  always @(negedge clk) begin
    for (int s = 0; s < 8; s++) begin
      up_credit[s] <= credit_next[s];
      up_buf_free[s] <= free_next[s];
    end
    header_sent <= header_next;
    tile_done <= done_next;
    bresp_error <= error_next;
    bresp_code <= code_next;
    cfg_err_clear <= rst_n && ($urandom_range(999) < 10 * clear_percent);
  end

  // test helpers
  function automatic fragment_t random_fragment();
    fragment_t f;
    f.quad_x = 5'($urandom_range(31));
    f.quad_y = 5'($urandom_range(31));
    f.rate = 3'($urandom_range(7));
    case ($urandom_range(3))
      0: f.coverage = 16'hffff;
      1: f.coverage = 16'h0000;
      default: f.coverage = 16'($urandom);
    endcase
    f.color = $urandom;
    f.mask = ($urandom_range(3) == 0) ? 4'($urandom_range(15)) : 4'hf;
    f.tile_end = 1'b0;
    return f;
  endfunction

  function automatic fragment_t end_fragment();
    fragment_t f;
    f = random_fragment();
    f.tile_end = 1'b1;
    if ($urandom_range(1) == 0) f.coverage = '0;
    return f;
  endfunction

  task automatic new_descriptor();
    descriptor_queue.push_back(16'($urandom));
  endtask

  task automatic random_tile(int count0, int count1);
    new_descriptor();
    for (int i = 0; i < count0; i++) port_queue0.push_back(random_fragment());
    port_queue0.push_back(end_fragment());
    for (int i = 0; i < count1; i++) port_queue1.push_back(random_fragment());
    port_queue1.push_back(end_fragment());
  endtask

  task automatic wait_idle(int limit);
    int start;
    start = cycle;
    while (port_queue0.size() != 0 || port_queue1.size() != 0 || port_valid[0] || port_valid[1] || descriptor_queue.size() != 0 || bin_tile_valid
           || slice_fifo[0] + slice_fifo[1] + slice_fifo[2] + slice_fifo[3] + slice_fifo[4] + slice_fifo[5] + slice_fifo[6] + slice_fifo[7] != 0
           || tile_active || awaiting_swap || in_flight.size() != 0 || reports.size() != 0 || started.size() != 0
           || expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size() + expected[4].size() + expected[5].size() + expected[6].size() + expected[7].size() != 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail("timeout waiting for idle");
        break;
      end
    end
    @(negedge clk);
  endtask

  task automatic apply_reset(int length);
    @(posedge clk);
    flush_request = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    flush_request = 1'b0;
    repeat (2) @(negedge clk);
    cfg_synced = 1'b0;
    repeat (length - 2) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    cfg_synced = 1'b1;
  endtask

  task automatic new_config();
    cfg_clear_color = $urandom;
    cfg_width = 8'($urandom);
    cfg_header_base = {$urandom, 2'($urandom)};
    cfg_payload_base = $urandom;
    cfg_cache = 4'($urandom);
    cfg_prot = 3'($urandom);
    cfg_id = 4'($urandom);
  endtask

  always @(negedge clk) begin
    if ($urandom_range(99) < 2) begin
      new_config();
    end
  end

  initial begin
    int start;
    int phase_start;
    fragment_t f;

    port_valid[0] = 1'b0;
    port_valid[1] = 1'b0;
    port_data[0] = '0;
    port_data[1] = '0;
    port_taken[0] = 1'b0;
    port_taken[1] = 1'b0;
    bin_tile_valid = 1'b0;
    bin_tile_x = '0;
    bin_tile_y = '0;
    bin_done_ready = 1'b1;
    up_credit = '0;
    up_buf_free = '0;
    header_sent = 1'b0;
    tile_done = 1'b0;
    bresp_error = 1'b0;
    bresp_code = '0;
    code_next = '0;
    cfg_synced = 1'b0;
    cfg_enable = 1'b1;
    cfg_err_clear = 1'b0;
    slice_rst_n = 1'b0;
    rst_q = 1'b0;
    synced_q = 1'b0;
    enable_q = 1'b0;
    accepted_total = 0;
    same_slice_pairs = 0;
    latency_max = 0;
    latency_last = 0;
    last_end_cycle = 0;
    bubble_min = 1000000;
    bubble_max = 0;
    drains = 0;
    for (int s = 0; s < 8; s++) begin
      drain_percent[s] = 70;
      accepted_slice[s] = 0;
    end
    clear_model();
    new_config();

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    cfg_synced = 1'b1;

    // footprints of every rate at every quad, full and random coverage
    new_descriptor();
    for (int rate = 0; rate < 8; rate++) begin
      for (int y = 0; y < 32; y++) begin
        for (int x = 0; x < 32; x++) begin
          f = random_fragment();
          f.quad_x = 5'(x);
          f.quad_y = 5'(y);
          f.rate = 3'(rate);
          f.coverage = 16'hffff;
          f.mask = 4'hf;
          port_queue0.push_back(f);
          f.coverage = 16'($urandom);
          port_queue1.push_back(f);
        end
      end
    end
    port_queue0.push_back(end_fragment());
    port_queue1.push_back(end_fragment());
    wait_idle(40000);
    $display("footprints: %0d fragments, %0d cycles", accepted_total, cycle);

    // latency with empty queues
    for (int s = 0; s < 8; s++) drain_percent[s] = 100;
    new_descriptor();
    f = random_fragment();
    f.rate = 3'd6;
    f.coverage = 16'hffff;
    f.mask = 4'hf;
    port_queue0.push_back(f);
    f.coverage = '0;
    f.tile_end = 1'b1;
    port_queue0.push_back(f);
    port_queue1.push_back(f);
    wait_idle(2000);
    for (int s = 0; s < 8; s++) drain_percent[s] = 70;
    if (latency_last != 1) fail($sformatf("uncontended fragment reached the slice after %0d cycles", latency_last));

    // both ports into one queue at one edge
    new_descriptor();
    for (int i = 0; i < 200; i++) begin
      f = random_fragment();
      f.rate = 3'd6;
      f.coverage = 16'hffff;
      f.mask = 4'hf;
      port_queue0.push_back(f);
      f.color = $urandom;
      f.quad_x = f.quad_x ^ 5'd1;
      port_queue1.push_back(f);
    end
    port_queue0.push_back(end_fragment());
    port_queue1.push_back(end_fragment());
    wait_idle(4000);
    if (same_slice_pairs < 100) fail($sformatf("only %0d same-queue pairs taken at one edge", same_slice_pairs));

    // queue full backpressure with slice 5 stalled
    drain_percent[5] = 0;
    new_descriptor();
    phase_start = accepted_slice[5];
    for (int i = 0; i < 20; i++) begin
      f = random_fragment();
      f.quad_x = 5'd2 | (5'($urandom_range(3)) << 3) | 5'($urandom_range(1));
      f.quad_y = 5'd2 | (5'($urandom_range(7)) << 2) | 5'($urandom_range(1));
      f.rate = 3'd6;
      f.coverage = 16'hffff;
      f.mask = 4'hf;
      port_queue0.push_back(f);
      port_queue1.push_back(f);
    end
    port_queue0.push_back(end_fragment());
    port_queue1.push_back(end_fragment());
    repeat (100) @(posedge clk);
    // three credits are left after the tile start, and the queue stops at three or four
    if (accepted_slice[5] - phase_start < 6 || accepted_slice[5] - phase_start > 7) begin
      fail($sformatf("%0d commands taken for a stalled slice, expected 6 or 7", accepted_slice[5] - phase_start));
    end
    if (port_ready[0] || port_ready[1]) fail("ports ready with a full queue");
    drain_percent[5] = 70;
    wait_idle(4000);


    // port 1 alone into a stalled queue
    drain_percent[5] = 0;
    new_descriptor();
    phase_start = accepted_slice[5];
    for (int i = 0; i < 20; i++) begin
      f = random_fragment();
      f.quad_x = 5'd2 | (5'($urandom_range(3)) << 3) | 5'($urandom_range(1));
      f.quad_y = 5'd2 | (5'($urandom_range(7)) << 2) | 5'($urandom_range(1));
      f.rate = 3'd6;
      f.coverage = 16'hffff;
      f.mask = 4'hf;
      port_queue1.push_back(f);
    end
    f.coverage = '0;
    f.tile_end = 1'b1;
    port_queue0.push_back(f);
    port_queue1.push_back(f);
    repeat (100) @(posedge clk);
    if (accepted_slice[5] - phase_start != 6) fail($sformatf("%0d commands taken for a stalled slice from one port, expected 6", accepted_slice[5] - phase_start));
    drain_percent[5] = 70;
    wait_idle(4000);

    // swap into a full queue, with the slice's last credit spent by the tile start
    drain_percent[5] = 0;
    phase_start = accepted_slice[5];
    new_descriptor();
    f = random_fragment();
    f.quad_x = 5'd2;
    f.quad_y = 5'd2;
    f.rate = 3'd6;
    f.coverage = 16'hffff;
    f.mask = 4'hf;
    port_queue0.push_back(f);
    f.coverage = '0;
    f.tile_end = 1'b1;
    port_queue0.push_back(f);
    port_queue1.push_back(f);
    new_descriptor();
    f.coverage = 16'hffff;
    f.tile_end = 1'b0;
    port_queue0.push_back(f);
    port_queue1.push_back(f);
    f.tile_end = 1'b1;
    port_queue0.push_back(f);
    port_queue1.push_back(f);
    repeat (100) @(posedge clk);
    if (accepted_slice[5] - phase_start != 5) fail("swap into a full queue not reached");
    drain_percent[5] = 70;
    wait_idle(4000);

    // done reports held back, headers late
    done_ready_percent = 0;
    error_percent = 50;
    clear_percent = 10;
    header_delay_max = 400;
    for (int t = 0; t < 6; t++) begin
      random_tile(5, 5);
    end
    repeat (2000) @(posedge clk);
    if (reports.size() < 2 || descriptor_queue.size() + (bin_tile_valid ? 1 : 0) == 0) begin
      fail($sformatf("%0d reports and %0d descriptors waiting with the binner not taking reports", reports.size(), descriptor_queue.size() + (bin_tile_valid ? 1 : 0)));
    end
    done_ready_percent = 30;
    wait_idle(4000);
    error_percent = 20;
    clear_percent = 1;
    header_delay_max = 30;
    done_ready_percent = 100;

    // tile end held on each port while the other goes on
    random_tile(0, 300);
    wait_idle(4000);
    random_tile(300, 0);
    wait_idle(4000);

    // random traffic with gaps, slow done reports and errors
    port_gap_percent = 30;
    descriptor_gap_percent = 50;
    done_ready_percent = 20;
    free_delay_max = 150;
    for (int t = 0; t < 12; t++) begin
      random_tile($urandom_range(200), $urandom_range(200));
    end
    wait_idle(40000);
    port_gap_percent = 0;
    descriptor_gap_percent = 0;
    free_delay_max = 40;

    // configuration copy lost
    cfg_synced = 1'b0;
    @(negedge clk);
    random_tile(20, 20);
    repeat (50) @(posedge clk);
    if (tile_active || started.size() != 0) fail("descriptor taken without a configuration copy");
    @(negedge clk);
    cfg_synced = 1'b1;
    wait_idle(4000);

    // reset in the middle of traffic
    done_ready_percent = 5;
    for (int r = 0; r < 16; r++) begin
      for (int t = 0; t < 3; t++) begin
        random_tile($urandom_range(300), $urandom_range(300));
      end
      done_ready_percent = (r % 2 == 0) ? 0 : 5;
      repeat ($urandom_range(600)) @(posedge clk);
      apply_reset(2 + $urandom_range(2));
      done_ready_percent = 5;
      random_tile($urandom_range(100), $urandom_range(100));
      wait_idle(20000);
    end

    // sustained traffic
    done_ready_percent = 100;
    for (int s = 0; s < 8; s++) drain_percent[s] = 100;
    header_delay_max = 0;
    done_delay_max = 4;
    free_delay_max = 0;
    bubble_min = 1000000;
    bubble_max = 0;
    wait_idle(1000);
    bubble_open = 1'b0;
    start = cycle;
    phase_start = accepted_total;
    for (int t = 0; t < 10; t++) begin
      random_tile(1000, 1000);
    end
    wait_idle(40000);
    $display("sustained: %0d fragments in %0d cycles, %0d per 1000 cycles", accepted_total - phase_start, cycle - start, (accepted_total - phase_start) * 1000 / (cycle - start));
    $display("tile bubble: %0d to %0d cycles from the last tile end to the next fragment", bubble_min, bubble_max);
    $display("latency: at most %0d cycles from acceptance to the slice input", latency_max);
    $display("tiles drained: %0d, same-queue pairs: %0d", drains, same_slice_pairs);

    if (errors != 0) begin
      $fatal(1, "front_tb: %0d errors", errors);
    end
    $display("front_tb: PASS");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "front_tb: time limit");
  end

endmodule
