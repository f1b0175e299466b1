`timescale 1ns/1ps

module top_scan_tb #(
  parameter int CHAINS = 6
);

  logic       gpu_clk = 1'b0;
  logic       fab_clk = 1'b0;
  logic [5:0] scan_in;
  logic [5:0] scan_out;

  // both clocks at 100 MHz and in phase, so that one checker serves every chain
  always #5 gpu_clk = ~gpu_clk;
  always #5 fab_clk = ~fab_clk;

  dione_rop dut (
    .gpu_clk   (gpu_clk),
    .gpu_rst_n (1'b1),
    .fab_clk   (fab_clk),
    .fab_rst_n (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // chains past CHAINS are held at 0
  if (CHAINS < 6) begin : g_unused_chains
    assign scan_in[5:CHAINS] = '0;
  end

  chain_checker #(
    .CHAINS (CHAINS)
  ) u_checker (
    .clk      (gpu_clk),
    .scan_in  (scan_in[CHAINS-1:0]),
    .scan_out (scan_out[CHAINS-1:0])
  );

endmodule
