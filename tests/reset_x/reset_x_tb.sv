`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_EDGES = 2;
  localparam int WATCHED_GPU_EDGES = 100;
  localparam int WATCHED_FAB_EDGES = 40;

  logic         gpu_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         gpu_rst_n;
  logic         fab_rst_n;
  logic         frag0_ready;
  logic         frag1_ready;
  logic         bin_tile_ready;
  logic         bin_done_valid;
  logic [7:0]   bin_done_x;
  logic [7:0]   bin_done_y;
  logic         axi_awvalid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [3:0]   axi_awid;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [5:0]   scan_out;
  int           errors;

  always #0.5 gpu_clk = ~gpu_clk;
  always #1.25 fab_clk = ~fab_clk;

  // every input known and idle, the design itself left unknown
  dione_rop dut (
    .gpu_clk        (gpu_clk),
    .gpu_rst_n      (gpu_rst_n),
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .frag0_valid    (1'b0),
    .frag0_ready    (frag0_ready),
    .frag0_quad_x   (5'd0),
    .frag0_quad_y   (5'd0),
    .frag0_rate     (3'd0),
    .frag0_coverage (16'd0),
    .frag0_color    (32'd0),
    .frag0_mask     (4'd0),
    .frag0_tile_end (1'b0),
    .frag1_valid    (1'b0),
    .frag1_ready    (frag1_ready),
    .frag1_quad_x   (5'd0),
    .frag1_quad_y   (5'd0),
    .frag1_rate     (3'd0),
    .frag1_coverage (16'd0),
    .frag1_color    (32'd0),
    .frag1_mask     (4'd0),
    .frag1_tile_end (1'b0),
    .bin_tile_valid (1'b0),
    .bin_tile_ready (bin_tile_ready),
    .bin_tile_x     (8'd0),
    .bin_tile_y     (8'd0),
    .bin_done_valid (bin_done_valid),
    .bin_done_ready (1'b1),
    .bin_done_x     (bin_done_x),
    .bin_done_y     (bin_done_y),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (1'b1),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awid       (axi_awid),
    .axi_awcache    (axi_awcache),
    .axi_awprot     (axi_awprot),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (1'b1),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (1'b0),
    .axi_bready     (axi_bready),
    .axi_bid        (4'd0),
    .axi_bresp      (2'd0),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (12'd0),
    .ahb_htrans     (2'd0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hburst     (3'd0),
    .ahb_hprot      (4'd0),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (1'b0),
    .scan_in        (6'd0),
    .scan_out       (scan_out)
  );

  // both resets together for their minimum length, each released on an edge of its own clock
  initial begin
    gpu_rst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge gpu_clk);
    #0.1 gpu_rst_n = 1'b1;
  end

  initial begin
    fab_rst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge fab_clk);
    #0.1 fab_rst_n = 1'b1;
  end

  function automatic void report(string what);
    errors++;
    if (errors <= 20) begin
      $error("%s unknown at %0t", what, $time);
    end
  endfunction

  // Control outputs must be known from the end of the minimum reset on, and data outputs only while valid.
  initial begin : gpu_side
    repeat (RESET_EDGES) @(posedge gpu_clk);
    repeat (WATCHED_GPU_EDGES) begin
      @(negedge gpu_clk);
      if ($isunknown({frag0_ready, frag1_ready})) report("fragment ready");
      if ($isunknown(bin_tile_ready)) report("bin_tile_ready");
      if ($isunknown(bin_done_valid)) report("bin_done_valid");
      if ($isunknown({axi_awvalid, axi_wvalid, axi_bready})) report("AXI valid or ready");
      if (bin_done_valid === 1'b1 && $isunknown({bin_done_x, bin_done_y})) report("done report");
      if (axi_awvalid === 1'b1 && $isunknown({axi_awaddr, axi_awlen, axi_awid, axi_awcache, axi_awprot})) begin
        report("write address");
      end
      if (axi_wvalid === 1'b1 && $isunknown({axi_wstrb, axi_wlast})) report("write strobe or last");
    end
  end

  initial begin : fab_side
    repeat (RESET_EDGES) @(posedge fab_clk);
    repeat (WATCHED_FAB_EDGES) begin
      @(negedge fab_clk);
      if ($isunknown({ahb_hreadyout, ahb_hresp})) report("AHB response");
    end
  end

  initial begin
    #(WATCHED_GPU_EDGES + 10);
    if (errors > 0) begin
      $fatal(1, "RESET X FAIL, %0d unknown outputs", errors);
    end
    $display("RESET X PASS, dione_rop outputs known from the end of a %0d-edge reset of both clocks", RESET_EDGES);
    $finish;
  end

endmodule
