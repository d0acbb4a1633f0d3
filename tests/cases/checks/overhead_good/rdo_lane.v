module rdo_lane (clk, hclk, scan_en, res_data, scan_in, scan_out);
 input clk;
 input hclk;
 input scan_en;
 input [1:0] res_data;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire clknet_0;
 wire gated;
 wire clknet_leaf_1;
 wire hclknet;
 wire first_qn;
 wire second_qn;
 wire request_qn;
 wire select_qn;
 wire port_in;
 wire next_d;
 wire chip_enable;
 wire read_data;
 wire hold1_y;
 wire hold2_y;
 wire hold3_y;
 wire hold4_y;

 BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0));
 ICGx5_ASAP7_75t_L \u_fwd_gate.u_icg  (.CLK(clknet_0),
    .ENA(select_qn),
    .SE(scan_en),
    .GCLK(gated));
 BUFx4_ASAP7_75t_L clkbuf_leaf_1_clk (.A(gated),
    .Y(clknet_leaf_1));
 BUFx4_ASAP7_75t_L clkbuf_0_hclk (.A(hclk),
    .Y(hclknet));
 SDFHx1_ASAP7_75t_R \u_fwd_engine.first$_DFF_P_  (.CLK(clknet_leaf_1),
    .D(hold3_y),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(first_qn));
 SDFHx1_ASAP7_75t_R \u_fwd_engine.second$_DFFE_PP_  (.CLK(clknet_0),
    .D(next_d),
    .SE(scan_en),
    .SI(hold2_y),
    .QN(second_qn));
 SDFHx1_ASAP7_75t_R \u_coefbuf.g_bank[0].u_sram.u_collar.request$_DFF_P_  (.CLK(clknet_0),
    .D(second_qn),
    .SE(scan_en),
    .SI(second_qn),
    .QN(request_qn));
 SDFHx1_ASAP7_75t_R \u_regfile.sel_q$_DFF_P_  (.CLK(hclknet),
    .D(res_data[1]),
    .SE(scan_en),
    .SI(scan_en),
    .QN(select_qn));
 BUFx2_ASAP7_75t_R input1 (.A(res_data[0]),
    .Y(port_in));
 BUFx2_ASAP7_75t_R output2 (.A(request_qn),
    .Y(scan_out[0]));
 NAND2x1_ASAP7_75t_R _1_ (.A(first_qn),
    .B(res_data[1]),
    .Y(next_d));
 INVx1_ASAP7_75t_R _2_ (.A(hold4_y),
    .Y(chip_enable));
 BUFx2_ASAP7_75t_R hold1 (.A(request_qn),
    .Y(hold1_y));
 BUFx2_ASAP7_75t_R hold2 (.A(first_qn),
    .Y(hold2_y));
 BUFx2_ASAP7_75t_R hold3 (.A(port_in),
    .Y(hold3_y));
 BUFx4_ASAP7_75t_R hold4 (.A(request_qn),
    .Y(hold4_y));
 fakeram7_128x64 \u_coefbuf.g_bank[0].u_sram.u_macro  (.clk(clknet_0),
    .wd_in(hold1_y),
    .ce_in(chip_enable),
    .rd_out(read_data));
endmodule
