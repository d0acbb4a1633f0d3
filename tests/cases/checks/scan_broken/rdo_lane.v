// Two short chains; chain 1 skips its middle flop, so it is one flop short of its list
module rdo_lane(clk, hclk, rst_n, hresetn, scan_en, scan_in, scan_out);
  input clk;
  input hclk;
  input rst_n;
  input hresetn;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire gated;
  wire f0_q, lockup_q, f1_q, f2_q;
  wire g0_q, g1_q, g2_q;
  SDFHx1_ASAP7_75t_R f0 (.CLK(hclk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(f0_q));
  DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(hclk), .D(f0_q), .Q(lockup_q));
  SDFHx1_ASAP7_75t_L f1 (.CLK(clk), .D(1'b1), .SE(scan_en), .SI(lockup_q), .QN(f1_q));
  SDFHx2_ASAP7_75t_SL f2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(f1_q), .QN(f2_q));
  BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(f2_q), .Y(scan_out[0]));
  ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(gated));
  SDFHx1_ASAP7_75t_R g0 (.CLK(gated), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(g0_q));
  SDFHx1_ASAP7_75t_R g1 (.CLK(gated), .D(1'b0), .SE(scan_en), .SI(g0_q), .QN(g1_q));
  SDFHx1_ASAP7_75t_R g2 (.CLK(gated), .D(1'b0), .SE(scan_en), .SI(g0_q), .QN(g2_q));
  BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(g2_q), .Y(scan_out[1]));
  TAPCELL_ASAP7_75t_R tap_0 ();
endmodule
