module rop_slice_tb;

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_SWAP = 2'd2;

  localparam logic [1:0] TAG_CLEAR = 2'd0;
  localparam logic [1:0] TAG_COARSE = 2'd1;
  localparam logic [1:0] TAG_FINE = 2'd2;

  localparam int CREDITS = 4;

  logic        clk;
  logic        rst_n;
  logic        dn_valid;
  logic [1:0]  dn_kind;
  logic [4:0]  dn_block;
  logic [15:0] dn_pixels;
  logic [31:0] dn_color;
  logic [3:0]  dn_mask;
  logic        dn_drain_credit;
  logic        up_credit;
  logic        up_mode_valid;
  logic [4:0]  up_mode_block;
  logic [1:0]  up_mode;
  logic        up_drain_valid;
  logic        up_drain_two;
  logic [63:0] up_drain_data;
  logic        up_buf_free;
  logic [3:0]  scan_out;

  rop_slice dut (
    .gpu_clk         (clk),
    .gpu_rst_n       (rst_n),
    .dn_valid        (dn_valid),
    .dn_kind         (dn_kind),
    .dn_block        (dn_block),
    .dn_pixels       (dn_pixels),
    .dn_color        (dn_color),
    .dn_mask         (dn_mask),
    .dn_drain_credit (dn_drain_credit),
    .up_credit       (up_credit),
    .up_mode_valid   (up_mode_valid),
    .up_mode_block   (up_mode_block),
    .up_mode         (up_mode),
    .up_drain_valid  (up_drain_valid),
    .up_drain_two    (up_drain_two),
    .up_drain_data   (up_drain_data),
    .up_buf_free     (up_buf_free),
    .scan_en         (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = !clk;
  end

  // commands waiting to go, sent under credits as the top sends them
  typedef struct packed {
    logic [1:0]  kind;
    logic [4:0]  block;
    logic [15:0] pixels;
    logic [31:0] color;
    logic [3:0]  mask;
  } command_t;

  command_t pending [$];
  int       credits;
  logic     credit_seen;
  longint   edges;
  longint   last_send;
  longint   last_write;
  int       writes_done;
  int       errors;
  logic     buffer_busy;

  // pixel model, pixel p of quad q at index 4q+p
  logic [31:0] model [2][32][16];
  logic        model_buffer;

  function automatic logic [31:0] merged(logic [31:0] old, logic [31:0] color, logic [3:0] mask);
    logic [31:0] result;
    for (int channel = 0; channel < 4; channel++) begin
      result[8 * channel +: 8] = mask[channel] ? color[8 * channel +: 8] : old[8 * channel +: 8];
    end
    return result;
  endfunction

  function automatic void model_apply(command_t command);
    if (command.kind == KIND_WRITE) begin
      for (int pixel = 0; pixel < 16; pixel++) begin
        if (command.pixels[pixel]) begin
          model[model_buffer][command.block][pixel] = merged(model[model_buffer][command.block][pixel], command.color, command.mask);
        end
      end
    end else if (command.kind == KIND_START) begin
      for (int block = 0; block < 32; block++) begin
        for (int pixel = 0; pixel < 16; pixel++) begin
          model[model_buffer][block][pixel] = command.color;
        end
      end
    end else if (command.kind == KIND_SWAP) begin
      model_buffer = !model_buffer;
    end
  endfunction

  // link driver and credit return through one register, as at the top
  always @(posedge clk) begin
    edges = edges + 1;
    if (dut.bank_we != 4'd0) begin
      last_write = edges;
      writes_done = writes_done + 1;
    end
    if (!rst_n) begin
      credits = CREDITS;
      credit_seen <= 1'b0;
      dn_valid <= 1'b0;
    end else begin
      if (credit_seen) begin
        credits = credits + 1;
      end
      credit_seen <= up_credit;
      if (pending.size() > 0 && credits > 0) begin
        command_t command;
        command = pending.pop_front();
        credits = credits - 1;
        model_apply(command);
        dn_valid <= 1'b1;
        dn_kind <= command.kind;
        dn_block <= command.block;
        dn_pixels <= command.pixels;
        dn_color <= command.color;
        dn_mask <= command.mask;
        last_send = edges;
      end else begin
        dn_valid <= 1'b0;
        dn_kind <= $urandom;
        dn_block <= $urandom;
        dn_pixels <= $urandom;
        dn_color <= $urandom;
        dn_mask <= $urandom;
      end
    end
  end

  // drain credits return at once, and a swap waits for the buffer to be freed
  always @(posedge clk) begin
    dn_drain_credit <= rst_n && up_drain_valid;
    if (!rst_n || up_buf_free) begin
      buffer_busy = 1'b0;
    end
  end

  // counts the link's own credits against the slice's fifo
  always @(posedge clk) begin
    if (rst_n && credits > CREDITS) begin
      $error("credit count %0d above %0d", credits, CREDITS);
      errors++;
    end
  end

  // every granted encoder read returns the bank word at its address, and waits a bounded time
  logic       read_pending;
  logic [3:0] read_banks;
  logic [7:0] read_address;
  int         refused;
  int         most_refused;

  always @(posedge clk) begin
    if (read_pending) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (read_banks[bank] && dut.read_data[bank] !== bank_word(bank, read_address)) begin
          $error("encoder read of bank %0d at %h returned %h, expected %h", bank, read_address, dut.read_data[bank], bank_word(bank, read_address));
          errors++;
        end
      end
    end
    read_pending <= rst_n && dut.rd_grant;
    read_banks <= dut.rd_banks;
    read_address <= dut.rd_addr;
    if (!rst_n || !dut.rd_req || dut.rd_grant) begin
      refused = 0;
    end else begin
      refused++;
      if (refused > most_refused) begin
        most_refused = refused;
      end
    end
  end

  task automatic send(logic [1:0] kind, logic [4:0] block, logic [15:0] pixels, logic [31:0] color, logic [3:0] mask);
    command_t command;
    command.kind = kind;
    command.block = block;
    command.pixels = pixels;
    command.color = color;
    command.mask = mask;
    pending.push_back(command);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // waits until the link, the input stage, lookup and the banks are quiet
  task automatic settle();
    int quiet;
    wait (pending.size() == 0);
    quiet = 0;
    while (quiet < 4) begin
      @(posedge clk);
      if (dn_valid || dut.head_valid || dut.look_valid) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  // stored pixel from the tags, the clear color and the bank words
  function automatic logic [31:0] bank_word(int bank, logic [7:0] address);
    case (bank)
      0: return dut.u_bank0.u_ram.mem[address];
      1: return dut.u_bank1.u_ram.mem[address];
      2: return dut.u_bank2.u_ram.mem[address];
      default: return dut.u_bank3.u_ram.mem[address];
    endcase
  endfunction

  function automatic logic [31:0] stored_pixel(int buffer, int block, int quad, int pixel);
    logic [7:0] tags;
    logic [1:0] tag;
    logic [7:0] address;
    tags = dut.u_tag_array.block_tags[buffer][block];
    tag = tags[2 * quad +: 2];
    address = {1'(buffer), 5'(block), 2'(quad)};
    if (tag == TAG_CLEAR) begin
      return dut.u_tag_array.clear_colors[buffer];
    end else if (tag == TAG_COARSE) begin
      return bank_word(quad, address);
    end else begin
      return bank_word(pixel, address);
    end
  endfunction

  task automatic check_buffer(int buffer, string label);
    int mismatches;
    mismatches = 0;
    for (int block = 0; block < 32; block++) begin
      for (int quad = 0; quad < 4; quad++) begin
        for (int pixel = 0; pixel < 4; pixel++) begin
          logic [31:0] actual;
          logic [31:0] expected;
          actual = stored_pixel(buffer, block, quad, pixel);
          expected = model[buffer][block][4 * quad + pixel];
          if (actual !== expected) begin
            if (mismatches < 5) begin
              $error("%s: buffer %0d block %0d quad %0d pixel %0d is %h, expected %h", label, buffer, block, quad, pixel, actual, expected);
            end
            mismatches++;
          end
        end
      end
    end
    errors += mismatches;
  endtask

  function automatic logic [1:0] stored_tag(int block, int quad);
    logic [7:0] tags;
    tags = dut.u_tag_array.block_tags[model_buffer][block];
    return tags[2 * quad +: 2];
  endfunction

  // one command alone, checked for the edge of its last bank write
  task automatic latency(string label, logic [4:0] block, logic [15:0] pixels, logic [31:0] color, logic [3:0] mask, int expected);
    longint sent;
    settle();
    last_write = -1;
    send(KIND_WRITE, block, pixels, color, mask);
    wait (pending.size() == 0);
    sent = last_send;
    idle(16);
    if (last_write - sent != expected) begin
      $error("%s: last bank write at edge %0d, expected %0d", label, last_write - sent, expected);
      errors++;
    end else begin
      $display("%s: last bank write at edge %0d", label, last_write - sent);
    end
  endtask

  task automatic swap(logic [31:0] clear);
    wait (!buffer_busy);
    buffer_busy = 1'b1;
    send(KIND_SWAP, 5'd0, 16'd0, 32'd0, 4'd0);
    send(KIND_START, 5'd0, 16'd0, clear, 4'd0);
  endtask

  function automatic logic [15:0] random_pixels();
    case ($urandom_range(0, 5))
      0: return 16'hFFFF;
      1: return 16'hF << (4 * $urandom_range(0, 3));
      2: return 16'h1 << $urandom_range(0, 15);
      3: return 16'(~(16'h1 << $urandom_range(0, 15)));
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [3:0] random_mask();
    return ($urandom_range(0, 2) == 0) ? 4'hF : 4'($urandom);
  endfunction

  initial begin
    longint started;
    int writes_before;

    errors = 0;
    most_refused = 0;
    edges = 0;
    writes_done = 0;
    model_buffer = 1'b0;
    buffer_busy = 1'b0;
    rst_n = 1'b0;
    dn_drain_credit = 1'b0;
    idle(4);
    rst_n <= 1'b1;
    idle(2);

    // first tile, no swap ahead of it
    send(KIND_START, 5'd0, 16'd0, 32'h11223344, 4'd0);

    // latencies of the write path
    latency("plain write", 5'd1, 16'hFFFF, 32'hA0A0A0A0, 4'hF, 3);
    latency("fine write into a coarse quad", 5'd1, 16'h0020, 32'hB1B1B1B1, 4'hF, 4);
    latency("prepare coarse block", 5'd2, 16'hFFFF, 32'hC2C2C2C2, 4'hF, 3);
    latency("four partly covered coarse quads", 5'd2, 16'h6969, 32'hD3D3D3D3, 4'hF, 7);
    latency("prepare fine block", 5'd3, 16'h7BDE, 32'hE4E4E4E4, 4'hF, 6);
    latency("clear other block", 5'd4, 16'hFFFF, 32'h0, 4'hF, 3);
    latency("partial mask on four fine quads", 5'd3, 16'hFFFF, 32'hF5F5F5F5, 4'h7, 10);
    check_buffer(model_buffer, "latency");
    if (stored_tag(2, 0) != TAG_FINE || stored_tag(3, 3) != TAG_FINE || stored_tag(1, 0) != TAG_COARSE) begin
      $error("tags after the latency commands are wrong");
      errors++;
    end

    // back-to-back masked writes to one pixel of a fine quad
    settle();
    writes_before = writes_done;
    started = edges;
    for (int index = 0; index < 24; index++) begin
      send(KIND_WRITE, 5'd5, 16'h0010, 32'($urandom), 4'(1 << (index % 4)) | 4'h2);
    end
    settle();
    if (last_write - started > 24 + 5) begin
      $error("24 masked writes to one pixel took %0d cycles", last_write - started);
      errors++;
    end else begin
      $display("24 masked writes to one pixel done in %0d cycles", last_write - started);
    end
    check_buffer(model_buffer, "masked writes to one pixel");

    // a fine read where only some banks hold the quad's last written word
    settle();
    send(KIND_WRITE, 5'd6, 16'h0001, 32'h10203040, 4'hF);
    send(KIND_WRITE, 5'd7, 16'h0001, 32'h50607080, 4'hF);
    send(KIND_WRITE, 5'd6, 16'h0002, 32'h0A0B0C0D, 4'hF);
    send(KIND_WRITE, 5'd7, 16'h0003, 32'hEEEEEEEE, 4'h1);
    settle();
    check_buffer(model_buffer, "partly forwarded read");

    // back-to-back plain writes to one quad
    settle();
    started = edges;
    for (int index = 0; index < 24; index++) begin
      send(KIND_WRITE, 5'd6, 16'h0F00, 32'($urandom), 4'hF);
    end
    settle();
    if (last_write - started > 24 + 4) begin
      $error("24 plain writes to one quad took %0d cycles", last_write - started);
      errors++;
    end
    check_buffer(model_buffer, "plain writes to one quad");

    // swap right behind writes, then writes into quads left coarse and fine two tiles back
    settle();
    swap(32'h55667788);
    for (int index = 0; index < 8; index++) begin
      send(KIND_WRITE, 5'(index), random_pixels(), 32'($urandom), random_mask());
    end
    settle();
    check_buffer(!model_buffer, "encoding buffer after swap");
    check_buffer(model_buffer, "second tile");
    swap(32'h99AABBCC);
    send(KIND_WRITE, 5'd1, 16'h0001, 32'h01020304, 4'h3);
    send(KIND_WRITE, 5'd3, 16'h0020, 32'h05060708, 4'hF);
    send(KIND_WRITE, 5'd2, 16'h0F00, 32'h090A0B0C, 4'h8);
    settle();
    check_buffer(model_buffer, "writes right behind a swap");

    // random traffic over several tiles
    for (int tile = 0; tile < 6; tile++) begin
      for (int index = 0; index < 400; index++) begin
        send(KIND_WRITE, 5'($urandom_range(0, 7)), random_pixels(), 32'($urandom), random_mask());
        if ($urandom_range(0, 3) == 0) begin
          wait (pending.size() == 0);
          idle($urandom_range(0, 3));
        end
      end
      settle();
      check_buffer(model_buffer, "random tile");
      check_buffer(!model_buffer, "random encoding buffer");
      swap(32'($urandom));
    end

    // sustained plain single-quad writes with the encoder reading
    settle();
    swap(32'h0);
    wait (pending.size() == 0);
    for (int index = 0; index < 1200; index++) begin
      send(KIND_WRITE, 5'($urandom), 16'hF << (4 * $urandom_range(0, 3)), 32'($urandom), 4'hF);
    end
    wait (pending.size() < 1200 - 4);
    writes_before = writes_done;
    idle(1000);
    $display("plain single-quad writes in 1000 cycles: %0d", writes_done - writes_before);
    if (writes_done - writes_before < 950) begin
      $error("only %0d plain writes in 1000 cycles", writes_done - writes_before);
      errors++;
    end
    settle();
    check_buffer(model_buffer, "sustained writes");
    $display("longest run of refused encoder reads: %0d", most_refused);
    if (most_refused > 32 + 7) begin
      $error("the encoder waited %0d cycles for a read", most_refused);
      errors++;
    end

    if (errors == 0) begin
      $display("rop_slice_tb: 1 passed, 0 failed");
    end else begin
      $display("rop_slice_tb: 0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

endmodule
