module rdo_lane (clk,
    res_valid,
    coef_data);
 input clk;
 input res_valid;
 output [1:0] coef_data;

 wire _000001_;
 wire _000002_;
 wire net1;

 INVx1_ASAP7_75t_R _101_ (.A(_000001_),
    .Y(_000002_));
 BUFx2_ASAP7_75t_R input1 (.A(res_valid),
    .Y(net1));
 BUFx2_ASAP7_75t_R output2 (.A(_000002_),
    .Y(coef_data[0]));
 BUFx2_ASAP7_75t_R output3 (.A(_000002_),
    .Y(coef_data[1]));
 TIEHIx1_ASAP7_75t_R \u_regfile.g_revision[0].u_tie  ();
 DFFHQNx1_ASAP7_75t_R \u_output.valid_q[0]$_DFF_P_  (.CLK(clk),
    .D(net1),
    .QN(_000001_));
endmodule
