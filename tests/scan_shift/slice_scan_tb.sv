`timescale 1ns/1ps

module slice_scan_tb;

  logic       gpu_clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // shift clock at 100 MHz
  always #5 gpu_clk = ~gpu_clk;

  rop_slice dut (
    .gpu_clk   (gpu_clk),
    .gpu_rst_n (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  chain_checker #(
    .CHAINS (4)
  ) u_checker (
    .clk      (gpu_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
