module encoder_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int LANES = 4;

  localparam int SLOTS = 3;
  localparam int CREDITS = 8;
  localparam int STARVE_LIMIT = 32;

  localparam logic [1:0] TAG_CLEAR = 2'd0;
  localparam logic [1:0] TAG_COARSE = 2'd1;
  localparam logic [1:0] TAG_FINE = 2'd2;
  localparam logic [1:0] MODE_CONSTANT = 2'd0;
  localparam logic [1:0] MODE_PLANE = 2'd1;
  localparam logic [1:0] MODE_RAW = 2'd2;

  logic         clk;
  logic         rst_n;
  logic         start;
  logic         start_buffer;
  logic [31:0]  clear_color;
  logic [6:0]   tag_quad;
  logic [1:0]   tag;
  logic         rd_req;
  logic [3:0]   rd_banks;
  logic [7:0]   rd_addr;
  logic         rd_grant;
  logic [127:0] rd_data;
  logic         drain_credit;
  logic         mode_valid;
  logic [4:0]   mode_block;
  logic [1:0]   mode;
  logic         drain_valid;
  logic         drain_two;
  logic [63:0]  drain_data;
  logic         buf_free;

  encoder #(
    .ENCODE_LANES  (LANES),
    .HOLD_SLOTS    (SLOTS),
    .DRAIN_CREDITS (CREDITS)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .start        (start),
    .start_buffer (start_buffer),
    .clear_color  (clear_color),
    .tag_quad     (tag_quad),
    .tag          (tag),
    .rd_req       (rd_req),
    .rd_banks     (rd_banks),
    .rd_addr      (rd_addr),
    .rd_grant     (rd_grant),
    .rd_data      (rd_data),
    .drain_credit (drain_credit),
    .mode_valid   (mode_valid),
    .mode_block   (mode_block),
    .mode         (mode),
    .drain_valid  (drain_valid),
    .drain_two    (drain_two),
    .drain_data   (drain_data),
    .buf_free     (buf_free)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = !clk;
  end

  // banks, tags and the expected results of the buffer being encoded
  logic [31:0] banks [4][256];
  logic [1:0]  tags [2][128];
  logic [31:0] pixels [32][16];
  logic        encoding_buffer;
  logic [1:0]  expected_modes [$];
  logic [64:0] expected_entries [$];
  int          block_entries [32];

  assign tag = tags[encoding_buffer][tag_quad];

  // test knobs
  int refuse_percent;
  int pop_percent;
  int pause_from;
  int pause_until;
  int errors;
  int cycle;
  int start_cycle;

  // read port: random refusals, a forced grant after STARVE_LIMIT refusals in a row
  int  refused_run;
  logic grant_roll;

  always @(negedge clk) begin
    grant_roll = ($urandom_range(99) >= refuse_percent) || (refused_run >= STARVE_LIMIT);
  end

  assign rd_grant = rd_req && grant_roll;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rd_req && !rd_grant) begin
      refused_run <= refused_run + 1;
    end else begin
      refused_run <= 0;
    end
    for (int bank = 0; bank < 4; bank++) begin
      if (rd_grant && rd_banks[bank]) begin
        rd_data[32 * bank +: 32] <= banks[bank][rd_addr];
      end else begin
        rd_data[32 * bank +: 32] <= $urandom();
      end
    end
  end

  // every read must be for a stored quad of the encoding buffer, on its own banks
  int reads;
  int first_read_cycle;
  int last_first_pass_read;
  int first_pass_reads;
  int first_reread_block;

  always @(posedge clk) begin
    if (rd_req && rd_grant) begin
      logic [1:0] read_tag;
      logic [3:0] wanted;
      read_tag = tags[encoding_buffer][rd_addr[6:0]];
      wanted = (read_tag == TAG_COARSE) ? (4'b0001 << rd_addr[1:0]) : 4'b1111;
      if (rd_addr[7] != encoding_buffer) begin
        $error("read of buffer %0d while encoding %0d", rd_addr[7], encoding_buffer);
        errors++;
      end
      if (read_tag == TAG_CLEAR) begin
        $error("read of CLEAR quad %0d", rd_addr[6:0]);
        errors++;
      end else if (rd_banks != wanted) begin
        $error("quad %0d read banks %b, wanted %b", rd_addr[6:0], rd_banks, wanted);
        errors++;
      end
      if (reads == 0) begin
        first_read_cycle = cycle;
      end
      if (reads < first_pass_reads) begin
        last_first_pass_read = cycle;
      end
      if (reads == first_pass_reads) begin
        first_reread_block = int'(rd_addr[6:2]);
      end
      reads++;
    end
  end

  // drain fifo of the top, returning one credit per freed entry two cycles later
  int       fifo_count;
  logic [1:0] credit_pipe;
  int       drained_entries;
  int       drained_block;
  int       block_done_cycle [32];
  int       last_mode_cycle;
  int       buffers_freed;
  logic     freed;

  assign drain_credit = credit_pipe[1];

  always @(posedge clk) begin
    logic pop;
    pop = (fifo_count > 0) && ((cycle < pause_from) || (cycle >= pause_until)) && ($urandom_range(99) < pop_percent);
    credit_pipe <= {credit_pipe[0], pop};
    fifo_count <= fifo_count + (drain_valid ? 1 : 0) - (pop ? 1 : 0);
    if (drain_valid && (fifo_count + credit_pipe[0] + credit_pipe[1] >= CREDITS)) begin
      $error("drain entry sent without a credit");
      errors++;
    end
  end

  // modes and drain entries in block order
  always @(posedge clk) begin
    if (mode_valid) begin
      if (expected_modes.size() == 0) begin
        $error("unexpected mode for block %0d", mode_block);
        errors++;
      end else begin
        int block;
        block = 32 - expected_modes.size();
        if ((mode_block != 5'(block)) || (mode != expected_modes[0])) begin
          $error("mode of block %0d: got block %0d mode %0d, wanted mode %0d", block, mode_block, mode, expected_modes[0]);
          errors++;
        end
        void'(expected_modes.pop_front());
      end
      last_mode_cycle = cycle;
    end
    if (drain_valid) begin
      if (freed || (expected_entries.size() == 0)) begin
        $error("unexpected drain entry %h", drain_data);
        errors++;
      end else begin
        logic [64:0] wanted;
        wanted = expected_entries.pop_front();
        if ((drain_two != wanted[64]) || (drain_data[31:0] != wanted[31:0]) || (drain_two && (drain_data[63:32] != wanted[63:32]))) begin
          $error("block %0d entry: got two %0d data %h, wanted two %0d data %h", drained_block, drain_two, drain_data, wanted[64], wanted[63:0]);
          errors++;
        end
        drained_entries++;
        if (drained_entries == block_entries[drained_block]) begin
          block_done_cycle[drained_block] = cycle;
          drained_entries = 0;
          drained_block++;
        end
      end
    end
    if (buf_free) begin
      if (freed || (expected_entries.size() != 0) || (expected_modes.size() != 0)) begin
        $error("buffer freed with %0d entries and %0d modes left", expected_entries.size(), expected_modes.size());
        errors++;
      end
      freed = 1'b1;
      buffers_freed++;
    end
  end

  // straightforward classification and payload of one block
  function automatic logic [7:0] level(int block, int x, int y, int channel);
    return pixels[block][4 * y + x][8 * channel +: 8];
  endfunction

  function automatic logic [1:0] block_mode(int block);
    bit constant;
    bit planar;
    constant = 1;
    for (int i = 1; i < 16; i++) begin
      if (pixels[block][i] != pixels[block][0]) begin
        constant = 0;
      end
    end
    if (constant) begin
      return MODE_CONSTANT;
    end
    planar = 1;
    for (int channel = 0; channel < 4; channel++) begin
      int a;
      int b;
      int c;
      a = int'(level(block, 0, 0, channel));
      b = int'(level(block, 1, 0, channel)) - a;
      c = int'(level(block, 0, 1, channel)) - a;
      if ((b < -128) || (b > 127) || (c < -128) || (c > 127)) begin
        planar = 0;
      end
      for (int y = 0; y < 4; y++) begin
        for (int x = 0; x < 4; x++) begin
          if (int'(level(block, x, y, channel)) != a + b * x + c * y) begin
            planar = 0;
          end
        end
      end
    end
    return planar ? MODE_PLANE : MODE_RAW;
  endfunction

  task automatic expect_block(int block);
    logic [1:0]  block_kind;
    logic [31:0] words [$];
    block_kind = block_mode(block);
    expected_modes.push_back(block_kind);
    if (block_kind == MODE_CONSTANT) begin
      words.push_back(pixels[block][0]);
    end else if (block_kind == MODE_PLANE) begin
      logic [31:0] slope_x;
      logic [31:0] slope_y;
      for (int channel = 0; channel < 4; channel++) begin
        slope_x[8 * channel +: 8] = level(block, 1, 0, channel) - level(block, 0, 0, channel);
        slope_y[8 * channel +: 8] = level(block, 0, 1, channel) - level(block, 0, 0, channel);
      end
      words.push_back(pixels[block][0]);
      words.push_back(slope_x);
      words.push_back(slope_y);
    end else begin
      for (int i = 0; i < 16; i++) begin
        words.push_back(pixels[block][i]);
      end
    end
    block_entries[block] = (words.size() + 1) / 2;
    for (int i = 0; i < words.size(); i += 2) begin
      if (i + 1 < words.size()) begin
        expected_entries.push_back({1'b1, words[i + 1], words[i]});
      end else begin
        expected_entries.push_back({1'b0, 32'd0, words[i]});
      end
    end
  endtask

  // block contents
  function automatic int clamp(int value);
    return (value < 0) ? 0 : ((value > 255) ? 255 : value);
  endfunction

  task automatic make_plane(int block, int slope_limit);
    for (int channel = 0; channel < 4; channel++) begin
      int b;
      int c;
      int low;
      int high;
      int a;
      b = $urandom_range(2 * slope_limit) - slope_limit;
      c = $urandom_range(2 * (slope_limit - (b < 0 ? -b : b))) - (slope_limit - (b < 0 ? -b : b));
      low = -((b < 0 ? 3 * b : 0) + (c < 0 ? 3 * c : 0));
      high = 255 - ((b > 0 ? 3 * b : 0) + (c > 0 ? 3 * c : 0));
      a = $urandom_range(high - low) + low;
      for (int i = 0; i < 16; i++) begin
        pixels[block][i][8 * channel +: 8] = 8'(a + b * (i % 4) + c * (i / 4));
      end
    end
  endtask

  task automatic make_steep_plane(int block, int channel, bit vertical, bit falling);
    make_plane(block, 20);
    for (int i = 0; i < 16; i++) begin
      int step;
      step = vertical ? (i / 4) : (i % 4);
      pixels[block][i][8 * channel +: 8] = falling ? 8'(255 - 85 * step) : 8'(85 * step);
    end
  endtask

  // linear modulo 256 with one step of 127, -128, 128 or -129, which no exact plane has
  task automatic make_wide_step(int block, int step, bit vertical);
    make_plane(block, 20);
    for (int i = 0; i < 16; i++) begin
      int distance;
      distance = vertical ? (i / 4) : (i % 4);
      pixels[block][i][8 * 1 +: 8] = 8'(128 + step * distance);
    end
  endtask

  task automatic make_block(int block, int kind);
    logic [31:0] color;
    color = $urandom();
    case (kind)
      0: begin
        for (int i = 0; i < 16; i++) begin
          pixels[block][i] = color;
        end
      end
      1: begin
        for (int i = 0; i < 16; i++) begin
          pixels[block][i] = clear_color;
        end
      end
      2: make_plane(block, 85);
      3: begin
        // one sloped channel, the others flat
        int channel;
        channel = $urandom_range(3);
        for (int i = 0; i < 16; i++) begin
          pixels[block][i] = color;
          pixels[block][i][8 * channel +: 8] = 8'(100 + (i % 4) - 2 * (i / 4));
        end
      end
      4: make_steep_plane(block, $urandom_range(3), 1'($urandom_range(1)), 1'($urandom_range(1)));
      5: begin
        int where;
        int channel;
        make_plane(block, 40);
        where = $urandom_range(15);
        channel = $urandom_range(3);
        pixels[block][where][8 * channel +: 8] = pixels[block][where][8 * channel +: 8] ^ 8'(1 << $urandom_range(7));
      end
      6: begin
        make_plane(block, 40);
        pixels[block][15][8 * 2 +: 8] = pixels[block][15][8 * 2 +: 8] + 8'd1;
      end
      7: begin
        int steps [4] = '{127, -128, 128, -129};
        make_wide_step(block, steps[$urandom_range(3)], 1'($urandom_range(1)));
      end
      8: begin
        for (int quad = 0; quad < 4; quad++) begin
          logic [31:0] quad_color;
          quad_color = $urandom_range(2) == 0 ? clear_color : $urandom();
          for (int p = 0; p < 4; p++) begin
            pixels[block][4 * (2 * (quad / 2) + p / 2) + 2 * (quad % 2) + p % 2] = quad_color;
          end
        end
      end
      9: begin
        // a plane whose pixel (1,1) and quad 3 are both off, which only the check of pixel (1,1) finds
        int channel;
        make_plane(block, 10);
        channel = $urandom_range(3);
        for (int i = 0; i < 16; i++) begin
          if (i == 5) begin
            pixels[block][i][8 * channel +: 8] = 8'(64 + 10 * (i % 4) + 10 * (i / 4) + 3);
          end else if ((i % 4 >= 2) && (i / 4 >= 2)) begin
            pixels[block][i][8 * channel +: 8] = 8'(64 + 10 * (i % 4) + 10 * (i / 4) + 6);
          end else begin
            pixels[block][i][8 * channel +: 8] = 8'(64 + 10 * (i % 4) + 10 * (i / 4));
          end
        end
      end
      10: begin
        // modulo-256 plane that wraps
        for (int channel = 0; channel < 4; channel++) begin
          int a;
          a = 200 + $urandom_range(55);
          for (int i = 0; i < 16; i++) begin
            pixels[block][i][8 * channel +: 8] = 8'(a + 30 * (i % 4) - 5 * (i / 4));
          end
        end
      end
      default: begin
        for (int i = 0; i < 16; i++) begin
          pixels[block][i] = $urandom();
        end
      end
    endcase
  endtask

  // store a block as CLEAR, COARSE and FINE quads, with stale words in unused banks
  task automatic store_block(int buffer, int block, bit all_fine);
    for (int quad = 0; quad < 4; quad++) begin
      logic [31:0] quad_pixels [4];
      logic [7:0]  address;
      bit          uniform;
      int          choice;
      address = {1'(buffer), 5'(block), 2'(quad)};
      for (int p = 0; p < 4; p++) begin
        quad_pixels[p] = pixels[block][4 * (2 * (quad / 2) + p / 2) + 2 * (quad % 2) + p % 2];
        banks[p][address] = $urandom();
      end
      uniform = (quad_pixels[1] == quad_pixels[0]) && (quad_pixels[2] == quad_pixels[0]) && (quad_pixels[3] == quad_pixels[0]);
      choice = $urandom_range(2);
      if (!all_fine && uniform && (quad_pixels[0] == clear_color) && (choice != 0)) begin
        tags[buffer][{5'(block), 2'(quad)}] = TAG_CLEAR;
      end else if (!all_fine && uniform && (choice != 2)) begin
        tags[buffer][{5'(block), 2'(quad)}] = TAG_COARSE;
        banks[quad][address] = quad_pixels[0];
      end else begin
        tags[buffer][{5'(block), 2'(quad)}] = TAG_FINE;
        for (int p = 0; p < 4; p++) begin
          banks[p][address] = quad_pixels[p];
        end
      end
    end
  endtask

  task automatic fill_buffer(int buffer, bit raw_only);
    clear_color = $urandom();
    for (int block = 0; block < 32; block++) begin
      make_block(block, raw_only ? 11 : $urandom_range(11));
      store_block(buffer, block, raw_only);
    end
  endtask

  task automatic encode_buffer(int buffer);
    int limit;
    encoding_buffer = 1'(buffer);
    freed = 1'b0;
    drained_entries = 0;
    drained_block = 0;
    reads = 0;
    first_pass_reads = 0;
    first_reread_block = 32;
    for (int quad = 0; quad < 128; quad++) begin
      if (tags[buffer][quad] != TAG_CLEAR) begin
        first_pass_reads++;
      end
    end
    for (int block = 0; block < 32; block++) begin
      expect_block(block);
    end
    @(negedge clk);
    start = 1'b1;
    start_buffer = 1'(buffer);
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
    limit = 40000;
    while (!freed && (limit > 0)) begin
      @(negedge clk);
      limit--;
    end
    if (!freed) begin
      $error("buffer %0d not freed, %0d modes and %0d entries left", buffer, expected_modes.size(), expected_entries.size());
      errors++;
      expected_modes.delete();
      expected_entries.delete();
    end
    repeat ($urandom_range(5)) @(negedge clk);
  endtask

  // fully raw buffer, FINE quads and no refusals: reads back to back, early blocks held in slots
  task automatic raw_timing(int buffer);
    int pass_cycles;
    refuse_percent = 0;
    pop_percent = 100;
    fill_buffer(buffer, 1'b1);
    pause_from = 0;
    pause_until = cycle + 44;
    encode_buffer(buffer);
    pass_cycles = last_first_pass_read - first_read_cycle + 1;
    $display("FIGURE classify_read_cycles %0d", pass_cycles);
    $display("FIGURE last_mode_after_start %0d", last_mode_cycle - start_cycle);
    $display("FIGURE block3_drained_after_start %0d", block_done_cycle[3] - start_cycle);
    if (pass_cycles != 128 * 4 / LANES - (LANES == 2 ? 1 : 0)) begin
      $error("first pass took %0d read cycles", pass_cycles);
      errors++;
    end
    if (last_mode_cycle - start_cycle > 128 * 4 / LANES + 8) begin
      $error("last mode %0d cycles after start", last_mode_cycle - start_cycle);
      errors++;
    end
    if (block_done_cycle[3] - start_cycle > 100) begin
      $error("block 3 drained %0d cycles after start, so it was not held", block_done_cycle[3] - start_cycle);
      errors++;
    end
  endtask

  // plane buffer whose credits stop near the end of the pass, so the reread can start at a
  // block whose mode is not out yet
  int late_rereads;

  task automatic late_reread(int buffer, int pause);
    refuse_percent = 0;
    pop_percent = 100;
    clear_color = $urandom();
    for (int block = 0; block < 32; block++) begin
      make_block(block, (block < 30) ? 2 : 2 * $urandom_range(1));
      store_block(buffer, block, 1'b1);
    end
    pause_from = cycle + pause;
    pause_until = cycle + pause + 30;
    encode_buffer(buffer);
    if (first_reread_block >= 30) begin
      late_rereads++;
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    errors = 0;
    cycle = 0;
    refused_run = 0;
    fifo_count = 0;
    credit_pipe = '0;
    buffers_freed = 0;
    refuse_percent = 0;
    pop_percent = 100;
    pause_from = 0;
    pause_until = 0;
    encoding_buffer = 1'b0;
    start = 1'b0;
    start_buffer = 1'b0;
    clear_color = '0;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    raw_timing(0);
    raw_timing(1);
    late_rereads = 0;
    for (int pause = 92; pause < 112; pause += 2) begin
      late_reread(pause % 4 / 2, pause * 4 / LANES);
    end
    $display("FIGURE late_rereads %0d", late_rereads);
    if (late_rereads == 0) begin
      $error("no reread started at block 30 or 31");
      errors++;
    end

    // mixed buffers: refusals, slow credits, both buffers
    for (int run = 0; run < 8; run++) begin
      refuse_percent = (run % 4) * 25;
      pop_percent = (run < 4) ? 100 : 8;
      pause_until = 0;
      fill_buffer(run % 2, 1'b0);
      encode_buffer(run % 2);
    end

    if ((errors == 0) && (buffers_freed == 20)) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL errors %0d buffers %0d", errors, buffers_freed);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
