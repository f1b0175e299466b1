module spare_case(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n4;
  wire n5;

  DFFHQNx1_ASAP7_75t_R u_in_reg (.CLK(clk), .D(a), .QN(n1));
  NAND2x1_ASAP7_75t_R _01_ (.A(n1), .B(b), .Y(n2));
  INVx1_ASAP7_75t_R _02_ (.A(n2), .Y(n4));
  DFFHQNx1_ASAP7_75t_R \u_out.state[0]$_DFF_P_  (.CLK(clk), .D(n4), .QN(n5));
  INVx1_ASAP7_75t_R \u_out.drive[1]  (.A(n5), .Y(y));
endmodule
