// Three of ten cells are SLVT (30%)
module rdo_lane(clk, a, y);
  input clk;
  input a;
  output y;
  wire [8:0] n;
  INVx1_ASAP7_75t_SL u_0 (.A(a), .Y(n[0]));
  INVx1_ASAP7_75t_R u_1 (.A(n[0]), .Y(n[1]));
  BUFx2_ASAP7_75t_L u_2 (.A(n[1]), .Y(n[2]));
  NAND2xp5_ASAP7_75t_SL u_3 (.A(n[2]), .B(a), .Y(n[3]));
  INVx2_ASAP7_75t_R u_4 (.A(n[3]), .Y(n[4]));
  AND2x2_ASAP7_75t_L u_5 (.A(n[4]), .B(a), .Y(n[5]));
  INVx1_ASAP7_75t_R u_6 (.A(n[5]), .Y(n[6]));
  BUFx2_ASAP7_75t_SL u_7 (.A(n[6]), .Y(n[7]));
  DFFHQNx1_ASAP7_75t_R u_8 (.CLK(clk), .D(n[7]), .QN(n[8]));
  INVx1_ASAP7_75t_L u_9 (.A(n[8]), .Y(y));
endmodule
