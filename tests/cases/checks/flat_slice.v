module rop_slice (gpu_clk, d, q);
  input gpu_clk;
  input d;
  output q;
  wire n1;
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(gpu_clk), .D(d), .QN(n1));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(gpu_clk), .D(n1), .QN(q));
endmodule
