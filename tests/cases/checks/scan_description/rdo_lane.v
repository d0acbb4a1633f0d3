// Two short chains as the scan stage stitches them, scan_en gates at both ends and two inverters of the repair in chain 1
module rdo_lane(clk, hclk, rst_n, hresetn, scan_en, scan_in, scan_out);
  input clk;
  input hclk;
  input rst_n;
  input hresetn;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire enable, gated, core_reset;
  wire in0, f0_q, lockup_q, f1_q, f2_q, out0;
  wire in1, g0_q, g0_inverted, g0_buffered, g1_q, g2_q, out1;
  BUFx2_ASAP7_75t_R scan_en_buffer (.A(scan_en), .Y(enable));
  DFFASRHQNx1_ASAP7_75t_R u_core_reset_sync (.CLK(clk), .D(1'b1), .RESETN(rst_n), .SETN(1'b1), .QN(core_reset));
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(1'b0), .SE(enable), .GCLK(gated));

  AND2x2_ASAP7_75t_R scan_in_gate_0 (.A(scan_in[0]), .B(enable), .Y(in0));
  SDFHx1_ASAP7_75t_R f0 (.CLK(hclk), .D(1'b0), .SE(enable), .SI(in0), .QN(f0_q));
  DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(hclk), .D(f0_q), .Q(lockup_q));
  SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(1'b1), .SE(enable), .SI(lockup_q), .QN(f1_q));
  SDFHx1_ASAP7_75t_R f2 (.CLK(clk), .D(1'b0), .SE(enable), .SI(f1_q), .QN(f2_q));
  AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(f2_q), .B(enable), .Y(out0));
  BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(out0), .Y(scan_out[0]));

  AND2x2_ASAP7_75t_R scan_in_gate_1 (.A(scan_in[1]), .B(enable), .Y(in1));
  SDFHx1_ASAP7_75t_R g0 (.CLK(gated), .D(1'b0), .SE(enable), .SI(in1), .QN(g0_q));
  CKINVDCx20_ASAP7_75t_L rebuffer_0 (.A(g0_q), .Y(g0_inverted));
  INVx2_ASAP7_75t_R rebuffer_1 (.A(g0_inverted), .Y(g0_buffered));
  SDFHx1_ASAP7_75t_R g1 (.CLK(gated), .D(1'b0), .SE(enable), .SI(g0_buffered), .QN(g1_q));
  SDFHx1_ASAP7_75t_R g2 (.CLK(gated), .D(1'b0), .SE(enable), .SI(g1_q), .QN(g2_q));
  AND2x2_ASAP7_75t_R scan_out_gate_1 (.A(g2_q), .B(enable), .Y(out1));
  BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(out1), .Y(scan_out[1]));
endmodule
