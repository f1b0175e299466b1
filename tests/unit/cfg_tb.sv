`timescale 1ps/1ps

module cfg_tb;

  // The gpu clock is a little slower than 1 GHz by default, so its phase
  // against the fabric clock drifts by 5 ps every fabric cycle.
  localparam int COPY_LIMIT = 64;
  localparam int STABLE_MARGIN = 1000;

  localparam logic [11:0] CTRL            = 12'h000;
  localparam logic [11:0] STATUS          = 12'h004;
  localparam logic [11:0] CLEAR_COLOR     = 12'h008;
  localparam logic [11:0] SURFACE_WIDTH   = 12'h00C;
  localparam logic [11:0] HEADER_BASE_LO  = 12'h010;
  localparam logic [11:0] HEADER_BASE_HI  = 12'h014;
  localparam logic [11:0] PAYLOAD_BASE_LO = 12'h018;
  localparam logic [11:0] PAYLOAD_BASE_HI = 12'h01C;
  localparam logic [11:0] AXI_ATTR        = 12'h020;
  localparam logic [11:0] TILE_COUNT      = 12'h024;
  localparam logic [11:0] ERROR           = 12'h028;

  logic fab_clk = 1'b0;
  logic gpu_clk = 1'b0;
  logic fab_rst_n = 1'b0;
  logic gpu_rst_n = 1'b0;

  int fab_half = 1250;
  int gpu_half = 501;

  initial begin
    void'($value$plusargs("fab_half=%d", fab_half));
    void'($value$plusargs("gpu_half=%d", gpu_half));
  end

  always #(fab_half) fab_clk = !fab_clk;
  always #(gpu_half) gpu_clk = !gpu_clk;

  // bus
  logic        hsel = 1'b0;
  logic [11:0] haddr = 12'd0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = 32'd0;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  logic        reg_enable;
  logic [31:0] reg_clear_color;
  logic [7:0]  reg_width;
  logic [39:6] reg_header_base;
  logic [39:8] reg_payload_base;
  logic [3:0]  reg_cache;
  logic [2:0]  reg_prot;
  logic [3:0]  reg_id;
  logic        reg_err_clear_toggle;

  logic        fab_synced;
  logic        fab_busy;
  logic [15:0] fab_tile_count;
  logic        fab_err_valid;
  logic [1:0]  fab_err_resp;
  logic [7:0]  fab_err_x;
  logic [7:0]  fab_err_y;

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

  logic        st_busy = 1'b0;
  logic [15:0] st_tile_count = 16'd0;
  logic        st_err_valid = 1'b0;
  logic [1:0]  st_err_resp = 2'd0;
  logic [7:0]  st_err_x = 8'd0;
  logic [7:0]  st_err_y = 8'd0;

  ahb_cfg u_ahb_cfg (
    .clk                  (fab_clk),
    .rst_in_n             (fab_rst_n),
    .ahb_hsel             (hsel),
    .ahb_haddr            (haddr[11:2]),
    .ahb_htrans           (htrans),
    .ahb_hwrite           (hwrite),
    .ahb_hsize            (hsize),
    .ahb_hwdata           (hwdata),
    .ahb_hready           (hreadyout),
    .ahb_hreadyout        (hreadyout),
    .ahb_hrdata           (hrdata),
    .ahb_hresp            (hresp),
    .reg_enable           (reg_enable),
    .reg_clear_color      (reg_clear_color),
    .reg_width            (reg_width),
    .reg_header_base      (reg_header_base),
    .reg_payload_base     (reg_payload_base),
    .reg_cache            (reg_cache),
    .reg_prot             (reg_prot),
    .reg_id               (reg_id),
    .reg_err_clear_toggle (reg_err_clear_toggle),
    .fab_synced           (fab_synced),
    .fab_busy             (fab_busy),
    .fab_tile_count       (fab_tile_count),
    .fab_err_valid        (fab_err_valid),
    .fab_err_resp         (fab_err_resp),
    .fab_err_x            (fab_err_x),
    .fab_err_y            (fab_err_y)
  );

  cfg_cdc u_cfg_cdc (
    .fab_clk              (fab_clk),
    .fab_rst_in_n         (fab_rst_n),
    .gpu_clk              (gpu_clk),
    .gpu_rst_in_n         (gpu_rst_n),
    .scan_en              (1'b0),
    .reg_enable           (reg_enable),
    .reg_clear_color      (reg_clear_color),
    .reg_width            (reg_width),
    .reg_header_base      (reg_header_base),
    .reg_payload_base     (reg_payload_base),
    .reg_cache            (reg_cache),
    .reg_prot             (reg_prot),
    .reg_id               (reg_id),
    .reg_err_clear_toggle (reg_err_clear_toggle),
    .fab_synced           (fab_synced),
    .fab_busy             (fab_busy),
    .fab_tile_count       (fab_tile_count),
    .fab_err_valid        (fab_err_valid),
    .fab_err_resp         (fab_err_resp),
    .fab_err_x            (fab_err_x),
    .fab_err_y            (fab_err_y),
    .cfg_synced           (cfg_synced),
    .cfg_enable           (cfg_enable),
    .cfg_clear_color      (cfg_clear_color),
    .cfg_width            (cfg_width),
    .cfg_header_base      (cfg_header_base),
    .cfg_payload_base     (cfg_payload_base),
    .cfg_cache            (cfg_cache),
    .cfg_prot             (cfg_prot),
    .cfg_id               (cfg_id),
    .cfg_err_clear        (cfg_err_clear),
    .st_busy              (st_busy),
    .st_tile_count        (st_tile_count),
    .st_err_valid         (st_err_valid),
    .st_err_resp          (st_err_resp),
    .st_err_x             (st_err_x),
    .st_err_y             (st_err_y)
  );

  int errors = 0;
  int clear_writes = 0;
  int clear_pulses = 0;

  // register model
  logic        model_enable = 1'b0;
  logic [31:0] model_clear_color = 32'd0;
  logic [7:0]  model_width = 8'd0;
  logic [39:6] model_header_base = 34'd0;
  logic [39:8] model_payload_base = 32'd0;
  logic [3:0]  model_cache = 4'd0;
  logic [2:0]  model_prot = 3'd0;
  logic [3:0]  model_id = 4'd0;

  // every register set that the fabric side has held
  bit config_history [logic [117:0]];
  // every status set that the gpu side has offered
  bit status_history [logic [36:0]];

  function automatic logic [117:0] model_set();
    return {model_enable, model_clear_color, model_width, model_header_base,
            model_payload_base, model_cache, model_prot, model_id};
  endfunction

  function automatic logic [117:0] gpu_set();
    return {cfg_enable, cfg_clear_color, cfg_width, cfg_header_base,
            cfg_payload_base, cfg_cache, cfg_prot, cfg_id};
  endfunction

  function automatic logic [36:0] fab_status();
    return {fab_synced, fab_busy, fab_tile_count, fab_err_valid, fab_err_resp, fab_err_x, fab_err_y};
  endfunction

  function automatic void model_reset();
    model_enable = 1'b0;
    model_clear_color = 32'd0;
    model_width = 8'd0;
    model_header_base = 34'd0;
    model_payload_base = 32'd0;
    model_cache = 4'd0;
    model_prot = 3'd0;
    model_id = 4'd0;
    config_history[model_set()] = 1'b1;
  endfunction

  function automatic void model_write(input logic [11:0] address, input logic [31:0] data);
    if (address[11:6] == 6'd0) begin
      case ({address[5:2], 2'b00})
        CTRL[5:0]:            model_enable = data[0];
        CLEAR_COLOR[5:0]:     model_clear_color = data;
        SURFACE_WIDTH[5:0]:   model_width = data[7:0];
        HEADER_BASE_LO[5:0]:  model_header_base[31:6] = data[31:6];
        HEADER_BASE_HI[5:0]:  model_header_base[39:32] = data[7:0];
        PAYLOAD_BASE_LO[5:0]: model_payload_base[31:8] = data[31:8];
        PAYLOAD_BASE_HI[5:0]: model_payload_base[39:32] = data[7:0];
        AXI_ATTR[5:0]: begin
          model_cache = data[3:0];
          model_prot = data[6:4];
          model_id = data[11:8];
        end
        default: begin
        end
      endcase
    end
    config_history[model_set()] = 1'b1;
  endfunction

  function automatic logic [31:0] model_read(input logic [11:0] address, input logic [36:0] status);
    logic [31:0] value;
    value = 32'd0;
    if (address[11:6] == 6'd0) begin
      case ({address[5:2], 2'b00})
        CTRL[5:0]:            value = {31'd0, model_enable};
        STATUS[5:0]:          value = {29'd0, status[18], status[35], status[36]};
        CLEAR_COLOR[5:0]:     value = model_clear_color;
        SURFACE_WIDTH[5:0]:   value = {24'd0, model_width};
        HEADER_BASE_LO[5:0]:  value = {model_header_base[31:6], 6'd0};
        HEADER_BASE_HI[5:0]:  value = {24'd0, model_header_base[39:32]};
        PAYLOAD_BASE_LO[5:0]: value = {model_payload_base[31:8], 8'd0};
        PAYLOAD_BASE_HI[5:0]: value = {24'd0, model_payload_base[39:32]};
        AXI_ATTR[5:0]:        value = {20'd0, model_id, 1'b0, model_prot, model_cache};
        TILE_COUNT[5:0]:      value = {16'd0, status[34:19]};
        ERROR[5:0]:           value = {8'd0, status[7:0], status[15:8], 5'd0, status[17:16], status[18]};
        default:              value = 32'd0;
      endcase
    end
    return value;
  endfunction

  // bus master
  // Signals are driven at the falling edge and sampled there, one transfer at
  // a time with an idle cycle between transfers.
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] data, output logic [31:0] read_data, output logic error);
    int waits;
    @(negedge fab_clk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    while (!hreadyout)
      @(negedge fab_clk);
    @(negedge fab_clk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = data;
    waits = 0;
    while (!hreadyout) begin
      if (!hresp) begin
        $error("wait state without ERROR at %0h", address);
        errors++;
      end
      waits++;
      @(negedge fab_clk);
    end
    read_data = hrdata;
    error = hresp;
    if (error != (size != 3'd2) || waits != (error ? 1 : 0)) begin
      $error("address %0h size %0d: response %0b after %0d wait states", address, size, error, waits);
      errors++;
    end
    @(posedge fab_clk);
    if (write && !error) begin
      model_write(address, data);
      if (address[11:2] == 10'd0 && data[1])
        clear_writes++;
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused_data;
    logic error;
    ahb_transfer(1'b1, address, 3'd2, data, unused_data, error);
  endtask

  task automatic ahb_check(input logic [11:0] address);
    logic [31:0] data;
    logic [31:0] expected;
    logic error;
    ahb_transfer(1'b0, address, 3'd2, 32'd0, data, error);
    expected = model_read(address, fab_status());
    if (data !== expected) begin
      $error("read %0h: %08h, expected %08h", address, data, expected);
      errors++;
    end
  endtask

  task automatic check_all_registers();
    for (int index = 0; index <= 10; index++)
      ahb_check(12'(index * 4));
  endtask

  // write then read of one register in back-to-back transfers
  task automatic ahb_write_read(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] expected;
    @(negedge fab_clk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b1;
    hsize = 3'd2;
    while (!hreadyout)
      @(negedge fab_clk);
    @(negedge fab_clk);
    hwdata = data;
    hwrite = 1'b0;
    @(posedge fab_clk);
    model_write(address, data);
    @(negedge fab_clk);
    hsel = 1'b0;
    htrans = 2'b00;
    expected = model_read(address, fab_status());
    if (!hreadyout || hresp || hrdata !== expected) begin
      $error("read behind write at %0h: %08h, expected %08h", address, hrdata, expected);
      errors++;
    end
    @(posedge fab_clk);
  endtask

  // pipelined writes to random RW registers, one a cycle
  task automatic ahb_write_burst(input int count);
    logic [11:0] address;
    logic [11:0] next_address;
    logic [31:0] data;
    logic [31:0] next_data;
    logic [11:0] writable [8];
    writable = '{CTRL, CLEAR_COLOR, SURFACE_WIDTH, HEADER_BASE_LO, HEADER_BASE_HI,
                 PAYLOAD_BASE_LO, PAYLOAD_BASE_HI, AXI_ATTR};
    next_address = writable[$urandom_range(7)];
    next_data = $urandom;
    @(negedge fab_clk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'd2;
    haddr = next_address;
    for (int beat = 0; beat < count; beat++) begin
      address = next_address;
      data = next_data;
      @(negedge fab_clk);
      hwdata = data;
      if (beat == count - 1) begin
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
      end else begin
        next_address = writable[$urandom_range(7)];
        next_data = $urandom;
        haddr = next_address;
      end
      @(posedge fab_clk);
      model_write(address, data);
      if (address == CTRL && data[1])
        clear_writes++;
    end
  endtask

  // copy checks
  int config_latency_max = 0;
  int status_latency_max = 0;

  task automatic wait_config_copy(input string what);
    int cycles;
    cycles = 0;
    while (!(cfg_synced && gpu_set() == model_set())) begin
      @(posedge fab_clk);
      cycles++;
      if (cycles > COPY_LIMIT) begin
        $error("%s: configuration not copied after %0d fabric cycles", what, COPY_LIMIT);
        errors++;
        return;
      end
    end
    if (cycles > config_latency_max)
      config_latency_max = cycles;
  endtask

  task automatic wait_status_copy(input string what);
    int cycles;
    cycles = 0;
    while (fab_status() !== {cfg_synced, st_busy, st_tile_count, st_err_valid, st_err_resp, st_err_x, st_err_y}) begin
      @(posedge fab_clk);
      cycles++;
      if (cycles > COPY_LIMIT) begin
        $error("%s: status not copied after %0d fabric cycles", what, COPY_LIMIT);
        errors++;
        return;
      end
    end
    if (cycles > status_latency_max)
      status_latency_max = cycles;
  endtask

  // status source
  // Stands in for the tile sequencer: random values, cleared by the gpu reset.
  bit status_random = 1'b0;

  task automatic status_randomize();
    st_busy = 1'($urandom);
    st_tile_count = 16'($urandom);
    st_err_valid = 1'($urandom);
    st_err_resp = 2'($urandom);
    st_err_x = 8'($urandom);
    st_err_y = 8'($urandom);
  endtask

  always @(negedge gpu_clk) begin
    if (!gpu_rst_n) begin
      st_busy <= 1'b0;
      st_tile_count <= 16'd0;
      st_err_valid <= 1'b0;
      st_err_resp <= 2'd0;
      st_err_x <= 8'd0;
      st_err_y <= 8'd0;
    end else if (status_random && $urandom_range(3) == 0) begin
      status_randomize();
    end
  end

  always @(posedge gpu_clk) begin
    status_history[{cfg_synced, st_busy, st_tile_count, st_err_valid, st_err_resp, st_err_x, st_err_y}] = 1'b1;
  end

  // the gpu side only ever holds a whole register set
  // Checks start once each side has seen its reset, because a gated flop can
  // take an unknown enable as a clock edge at power-up.
  bit gpu_reset_done = 1'b0;
  bit fab_reset_done = 1'b0;

  always @(posedge gpu_clk) begin
    if (u_cfg_cdc.gpu_rst_n === 1'b0)
      gpu_reset_done <= 1'b1;
  end

  always @(posedge fab_clk) begin
    if (u_cfg_cdc.fab_rst_n === 1'b0)
      fab_reset_done <= 1'b1;
  end

  always @(posedge gpu_clk) begin
    if (gpu_reset_done && cfg_synced === 1'b1 && !config_history.exists(gpu_set())) begin
      $error("gpu side holds a set that the registers never held: %h", gpu_set());
      errors++;
    end
    if (gpu_reset_done && cfg_synced === 1'b0 && gpu_set() != 118'd0) begin
      $error("gpu side without a copy shows %h", gpu_set());
      errors++;
    end
  end

  // the fabric side only ever holds a whole status set
  always @(posedge fab_clk) begin
    if (fab_reset_done && fab_status() != 37'd0 && !status_history.exists(fab_status())) begin
      $error("fabric side holds a status that was never offered: %h", fab_status());
      errors++;
    end
  end

  // A holding register must be stable for a gpu period on both sides of the
  // edge that takes it, which is the window the crossing's timing assumes.
  time config_hold_changed = 0;
  time config_taken = 0;
  time status_hold_changed = 0;
  time status_taken = 0;
  int config_takes = 0;
  int status_takes = 0;

  always @(u_cfg_cdc.config_hold) begin
    if (config_takes > 0 && $time - config_taken < STABLE_MARGIN) begin
      $error("configuration hold changed %0d ps after a take", $time - config_taken);
      errors++;
    end
    config_hold_changed = $time;
  end

  always @(posedge gpu_clk) begin
    if (u_cfg_cdc.config_take && u_cfg_cdc.gpu_rst_n) begin
      if ($time - config_hold_changed < STABLE_MARGIN) begin
        $error("configuration taken %0d ps after the hold changed", $time - config_hold_changed);
        errors++;
      end
      config_taken = $time;
      config_takes++;
    end
  end

  always @(u_cfg_cdc.status_hold) begin
    if (status_takes > 0 && $time - status_taken < STABLE_MARGIN) begin
      $error("status hold changed %0d ps after a take", $time - status_taken);
      errors++;
    end
    status_hold_changed = $time;
  end

  always @(posedge fab_clk) begin
    if (u_cfg_cdc.status_take && u_cfg_cdc.fab_rst_n) begin
      if ($time - status_hold_changed < STABLE_MARGIN) begin
        $error("status taken %0d ps after the hold changed", $time - status_hold_changed);
        errors++;
      end
      status_taken = $time;
      status_takes++;
    end
  end

  // copies never stop while both sides are out of reset
  int config_idle = 0;
  int status_idle = 0;

  always @(posedge fab_clk) begin
    if (!fab_rst_n || !gpu_rst_n || u_cfg_cdc.config_load)
      config_idle <= 0;
    else
      config_idle <= config_idle + 1;
    if (!fab_rst_n || !gpu_rst_n || u_cfg_cdc.status_take)
      status_idle <= 0;
    else
      status_idle <= status_idle + 1;
    if (config_idle == COPY_LIMIT || status_idle == COPY_LIMIT) begin
      $error("copies stopped: %0d and %0d fabric cycles without a copy", config_idle, status_idle);
      errors++;
    end
  end

  // bus outputs in reset
  logic fab_reset_seen = 1'b0;

  always @(posedge fab_clk) begin
    fab_reset_seen <= !fab_rst_n;
    if (fab_reset_seen && (!hreadyout || hresp)) begin
      $error("hreadyout %0b hresp %0b during reset", hreadyout, hresp);
      errors++;
    end
  end

  // error clear pulses

  always @(posedge gpu_clk) begin
    if (cfg_err_clear)
      clear_pulses++;
  end

  task automatic write_err_clear(input logic enable);
    ahb_write(CTRL, {30'd0, 1'b1, enable});
  endtask

  task automatic wait_clear_pulse(input int expected);
    int cycles;
    cycles = 0;
    while (clear_pulses < expected) begin
      @(posedge fab_clk);
      cycles++;
      if (cycles > COPY_LIMIT) begin
        $error("no error clear pulse after %0d fabric cycles", COPY_LIMIT);
        errors++;
        clear_pulses = expected;
        return;
      end
    end
  endtask

  // resets
  // Both are driven at the falling edge of their own clock and held for
  // length rising edges.
  task automatic fab_reset(input int length);
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    repeat (length)
      @(negedge fab_clk);
    fab_rst_n = 1'b1;
    model_reset();
  endtask

  task automatic gpu_reset(input int length);
    @(negedge gpu_clk);
    gpu_rst_n = 1'b0;
    repeat (length)
      @(negedge gpu_clk);
    gpu_rst_n = 1'b1;
  endtask

  task automatic wait_config_load(input int fab_cycles);
    @(posedge fab_clk iff u_cfg_cdc.config_load);
    repeat (fab_cycles)
      @(posedge fab_clk);
  endtask

  task automatic wait_status_load(input int gpu_cycles);
    @(posedge gpu_clk iff u_cfg_cdc.status_load);
    repeat (gpu_cycles)
      @(posedge gpu_clk);
  endtask

  // fabric reset alone, started at the given offset, then a write in the
  // first cycle after the release edge
  task automatic fab_reset_case(input bit after_status, input int offset, input int length);
    logic [31:0] color;
    int pulses;
    ahb_write(CLEAR_COLOR, $urandom);
    ahb_write(CTRL, 32'd1);
    write_err_clear(1'b1);
    wait_clear_pulse(clear_pulses + 1);
    pulses = clear_pulses;
    if (after_status)
      wait_status_load(offset);
    else
      wait_config_load(offset);
    fab_reset(length);
    if (fab_status() != 37'd0) begin
      $error("status registers not cleared by the fabric reset");
      errors++;
    end
    color = $urandom;
    ahb_write(CLEAR_COLOR, color);
    ahb_check(CLEAR_COLOR);
    ahb_check(CTRL);
    wait_config_copy("after fabric reset");
    if (cfg_enable) begin
      $error("enable still set on the gpu side after the fabric reset");
      errors++;
    end
    status_random = 1'b0;
    wait_status_copy("after fabric reset");
    status_random = 1'b1;
    repeat (COPY_LIMIT)
      @(posedge fab_clk);
    if (clear_pulses != pulses) begin
      $error("error clear pulse without a write after the fabric reset");
      errors++;
    end
  endtask

  // gpu reset alone at the given offset
  task automatic gpu_reset_case(input bit after_status, input int offset, input int length);
    int pulses;
    ahb_write(CLEAR_COLOR, $urandom);
    ahb_write(SURFACE_WIDTH, $urandom);
    pulses = clear_pulses;
    if (after_status)
      wait_status_load(offset);
    else begin
      wait_config_load(0);
      repeat (offset)
        @(posedge gpu_clk);
    end
    gpu_reset(length);
    @(posedge gpu_clk);
    if (cfg_synced) begin
      $error("gpu side still synced after its reset");
      errors++;
    end
    wait_config_copy("after gpu reset");
    status_random = 1'b0;
    wait_status_copy("after gpu reset");
    status_random = 1'b1;
    ahb_check(CLEAR_COLOR);
    ahb_check(SURFACE_WIDTH);
    if (clear_pulses != pulses) begin
      $error("error clear pulse without a write after the gpu reset");
      errors++;
    end
  endtask

  initial begin
    logic [31:0] data;
    logic error;
    int seed;
    int pulses;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    model_reset();

    // power-up
    repeat (4)
      @(negedge fab_clk);
    fork
      begin
        @(negedge gpu_clk);
        gpu_rst_n = 1'b1;
      end
      begin
        @(negedge fab_clk);
        fab_rst_n = 1'b1;
      end
    join
    wait_config_copy("after power-up");
    wait_status_copy("after power-up");
    check_all_registers();

    // each register written and read back
    for (int round = 0; round < 4; round++) begin
      for (int index = 0; index <= 10; index++) begin
        ahb_write(12'(index * 4), $urandom);
        ahb_check(12'(index * 4));
        wait_config_copy("after a write");
      end
    end
    ahb_write(CLEAR_COLOR, 32'hFFFF_FFFF);
    ahb_write(HEADER_BASE_LO, 32'hFFFF_FFFF);
    ahb_write(PAYLOAD_BASE_LO, 32'hFFFF_FFFF);
    ahb_write(AXI_ATTR, 32'hFFFF_FFFF);
    check_all_registers();
    wait_config_copy("after ones");
    ahb_write(HEADER_BASE_LO, 32'd0);
    ahb_write(PAYLOAD_BASE_LO, 32'd0);
    check_all_registers();
    wait_config_copy("after zeros");

    // a write every cycle while copies run
    for (int round = 0; round < 20; round++) begin
      ahb_write_burst(50);
      wait_config_copy("after a burst");
    end

    // back-to-back write and read of one register
    for (int index = 0; index <= 10; index++)
      ahb_write_read(12'(index * 4), $urandom);
    wait_config_copy("after back-to-back");

    // address bits 1:0 are ignored
    ahb_write(CLEAR_COLOR | 12'h3, 32'h1234_5678);
    ahb_check(CLEAR_COLOR | 12'h1);
    ahb_check(CLEAR_COLOR);

    // unmapped addresses
    for (int index = 0; index < 24; index++) begin
      logic [11:0] address;
      address = index < 8 ? 12'(12'h02C + index * 4) : 12'($urandom_range(12'h040, 12'hFFF));
      ahb_write(address, $urandom);
      ahb_check(address);
    end
    check_all_registers();

    // sub-word and wide accesses get ERROR and change nothing
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      for (int index = 0; index <= 10; index++) begin
        ahb_transfer(1'b1, 12'(index * 4), 3'(size), $urandom, data, error);
        ahb_transfer(1'b0, 12'(index * 4), 3'(size), 32'd0, data, error);
      end
    end
    check_all_registers();
    wait_config_copy("after errors");

    // error clear, once and twice in a row
    repeat (COPY_LIMIT)
      @(posedge fab_clk);
    pulses = clear_pulses;
    write_err_clear(1'b1);
    ahb_check(CTRL);
    wait_clear_pulse(pulses + 1);
    repeat (COPY_LIMIT)
      @(posedge fab_clk);
    if (clear_pulses != pulses + 1) begin
      $error("%0d error clear pulses for one write", clear_pulses - pulses);
      errors++;
    end
    pulses = clear_pulses;
    write_err_clear(1'b0);
    write_err_clear(1'b1);
    wait_clear_pulse(pulses + 1);
    repeat (COPY_LIMIT)
      @(posedge fab_clk);
    if (clear_pulses - pulses < 1 || clear_pulses - pulses > 2) begin
      $error("%0d error clear pulses for two writes in a row", clear_pulses - pulses);
      errors++;
    end
    wait_config_copy("after clear");

    // status back
    for (int round = 0; round < 16; round++) begin
      @(negedge gpu_clk);
      status_randomize();
      wait_status_copy("status");
      for (int index = 0; index <= 10; index++)
        ahb_check(12'(index * 4));
    end

    // bus reset in the first cycle of an ERROR response
    @(negedge fab_clk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = CTRL;
    hwrite = 1'b1;
    hsize = 3'd0;
    @(negedge fab_clk);
    hsel = 1'b0;
    htrans = 2'b00;
    hsize = 3'd2;
    fab_rst_n = 1'b0;
    if (hreadyout || !hresp) begin
      $error("no ERROR response to a byte write");
      errors++;
    end
    @(negedge fab_clk);
    if (!hreadyout || hresp) begin
      $error("ERROR response not ended by the reset");
      errors++;
    end
    repeat (2)
      @(negedge fab_clk);
    fab_rst_n = 1'b1;
    model_reset();
    check_all_registers();
    wait_config_copy("after reset in an error response");

    // resets in every cycle of a copy
    status_random = 1'b1;
    for (int length = 2; length <= 3; length++) begin
      for (int offset = 0; offset < 12; offset++) begin
        fab_reset_case(1'b0, offset, length);
        fab_reset_case(1'b1, offset * 3, length);
      end
      for (int offset = 0; offset < 28; offset++) begin
        gpu_reset_case(1'b0, offset, length);
        gpu_reset_case(1'b1, offset, length);
      end
    end

    // both resets together
    for (int offset = 0; offset < 16; offset++) begin
      ahb_write(CLEAR_COLOR, $urandom);
      wait_config_load(offset);
      fork
        gpu_reset(2 + offset % 5);
        fab_reset(2 + offset % 3);
      join
      ahb_write(CLEAR_COLOR, $urandom);
      wait_config_copy("after both resets");
      status_random = 1'b0;
      wait_status_copy("after both resets");
      status_random = 1'b1;
    end

    $display("copies: %0d configuration, %0d status", config_takes, status_takes);
    $display("latency: configuration %0d, status %0d fabric cycles", config_latency_max, status_latency_max);
    $display("error clear: %0d writes, %0d pulses", clear_writes, clear_pulses);
    if (clear_pulses > clear_writes) begin
      $error("more error clear pulses than writes");
      errors++;
    end
    if (errors == 0)
      $display("PASS");
    else
      $error("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $error("timeout");
    $finish;
  end

endmodule
