// A flat netlist with a register of a unit that no row of the table takes
module rdo_lane(clk, rst_n, res_valid, res_ready);
  input clk;
  input rst_n;
  input res_valid;
  output res_ready;
  wire _000_;
  wire _001_;
  AND2x2_ASAP7_75t_R _002_ (
    .A(res_valid),
    .B(rst_n),
    .Y(_000_)
  );
  DFFHQNx1_ASAP7_75t_R \u_input.ready$_DFF_P_  (
    .CLK(clk),
    .D(_000_),
    .QN(_001_)
  );
  INVx1_ASAP7_75t_R _003_ (
    .A(_001_),
    .Y(res_ready)
  );
  DFFHQNx1_ASAP7_75t_R \u_mystery.state$_DFF_P_  (
    .CLK(clk),
    .D(_001_),
    .QN()
  );
endmodule
