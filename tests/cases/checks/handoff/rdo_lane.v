module rdo_lane (clk,
    res_valid,
    VDD,
    VSS,
    coef_data);
 input clk;
 input res_valid;
 inout VDD;
 inout VSS;
 output [1:0] coef_data;

 wire _000001_;
 wire _000002_;
 wire net1;

 DECAPx1_ASAP7_75t_L FILLER_1_9 (.VDD(VDD),
    .VSS(VSS));
 FILLERxp5_ASAP7_75t_R FILLER_0_7 (.VDD(VDD),
    .VSS(VSS));
 TAPCELL_ASAP7_75t_R TAP_0 (.VDD(VDD),
    .VSS(VSS));
 INVx1_ASAP7_75t_R _101_ (.A(_000001_),
    .Y(_000002_),
    .VDD(VDD),
    .VSS(VSS));
 BUFx2_ASAP7_75t_R input1 (.A(res_valid),
    .Y(net1),
    .VDD(VDD),
    .VSS(VSS));
 BUFx2_ASAP7_75t_R output2 (.A(_000002_),
    .Y(coef_data[0]),
    .VDD(VDD),
    .VSS(VSS));
 BUFx2_ASAP7_75t_R output3 (.A(_000002_),
    .Y(coef_data[1]),
    .VDD(VDD),
    .VSS(VSS));
 TIEHIx1_ASAP7_75t_R \u_regfile.g_revision[0].u_tie  (.VDD(VDD),
    .VSS(VSS));
 DFFHQNx1_ASAP7_75t_R \u_output.valid_q[0]$_DFF_P_  (.CLK(clk),
    .D(net1),
    .QN(_000001_),
    .VDD(VDD),
    .VSS(VSS));
endmodule
