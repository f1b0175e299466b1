`timescale 1ns/1ps

module slice_reset_x_tb;

  localparam int RESET_EDGES = 2;
  localparam int WATCHED_EDGES = 40;

  logic        gpu_clk = 1'b0;
  logic        gpu_rst_n;
  logic        up_credit;
  logic        up_mode_valid;
  logic [4:0]  up_mode_block;
  logic [1:0]  up_mode;
  logic        up_drain_valid;
  logic        up_drain_two;
  logic [63:0] up_drain_data;
  logic        up_buf_free;
  logic [3:0]  scan_out;
  int          errors;

  always #0.5 gpu_clk = ~gpu_clk;

  // every input known, the slice itself left unknown
  rop_slice dut (
    .gpu_clk         (gpu_clk),
    .gpu_rst_n       (gpu_rst_n),
    .dn_valid        (1'b0),
    .dn_kind         (2'd0),
    .dn_block        (5'd0),
    .dn_pixels       (16'd0),
    .dn_color        (32'd0),
    .dn_mask         (4'd0),
    .dn_drain_credit (1'b0),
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

  // reset for its minimum length, released on an edge of its clock
  initial begin
    gpu_rst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge gpu_clk);
    #0.1 gpu_rst_n = 1'b1;
  end

  // Control outputs must be known from the end of the minimum reset on, and data outputs only while valid.
  initial begin
    repeat (RESET_EDGES) @(posedge gpu_clk);
    repeat (WATCHED_EDGES) begin
      @(negedge gpu_clk);
      if ($isunknown({up_credit, up_mode_valid, up_drain_valid, up_buf_free})) begin
        errors++;
        $error("unknown control output at %0t: credit %b mode_valid %b drain_valid %b buf_free %b", $time,
               up_credit, up_mode_valid, up_drain_valid, up_buf_free);
      end
      if (up_mode_valid === 1'b1 && $isunknown({up_mode_block, up_mode})) begin
        errors++;
        $error("unknown mode at %0t", $time);
      end
      if (up_drain_valid === 1'b1 && $isunknown({up_drain_two, up_drain_data})) begin
        errors++;
        $error("unknown drain entry at %0t", $time);
      end
    end
    if (errors > 0) begin
      $fatal(1, "RESET X FAIL, %0d unknown outputs", errors);
    end
    $display("RESET X PASS, rop_slice outputs known from the end of a %0d-edge reset for %0d edges",
             RESET_EDGES, WATCHED_EDGES);
    $finish;
  end

endmodule
