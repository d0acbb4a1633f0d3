// Netlist of rdo_activity (CYCLES = 32) with one gate changed: _32_ is an AND2 where synthesis put a NAND2
module rdo_activity(clk, rst, trigger, active);
  input clk;
  input rst;
  input trigger;
  output active;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;
  wire _07_;
  wire _08_;
  wire _09_;
  wire _10_;
  wire _11_;
  wire _12_;
  wire _13_;
  wire _14_;
  wire _15_;
  wire _16_;
  wire _17_;
  wire _18_;
  wire _19_;
  wire _20_;
  wire _21_;
  DFFHQNx1_ASAP7_75t_R \count[0]$_SDFF_PP0_  (
    .QN(_01_),
    .CLK(clk),
    .D(_14_)
  );
  DFFHQNx1_ASAP7_75t_R \count[1]$_SDFF_PP0_  (
    .QN(_02_),
    .CLK(clk),
    .D(_17_)
  );
  DFFHQNx1_ASAP7_75t_R \count[2]$_SDFF_PP0_  (
    .QN(_03_),
    .CLK(clk),
    .D(_18_)
  );
  DFFHQNx1_ASAP7_75t_R \count[3]$_SDFF_PP0_  (
    .QN(_04_),
    .CLK(clk),
    .D(_19_)
  );
  DFFHQNx1_ASAP7_75t_R \count[4]$_SDFF_PP0_  (
    .QN(_05_),
    .CLK(clk),
    .D(_20_)
  );
  DFFHQNx1_ASAP7_75t_R \count[5]$_SDFF_PP0_  (
    .QN(_06_),
    .CLK(clk),
    .D(_21_)
  );
  INVxp67_ASAP7_75t_R _22_ (
    .Y(_07_),
    .A(trigger)
  );
  NAND3xp33_ASAP7_75t_R _23_ (
    .Y(_08_),
    .A(_01_),
    .B(_02_),
    .C(_03_)
  );
  INVxp33_ASAP7_75t_R _24_ (
    .Y(_09_),
    .A(_08_)
  );
  NAND2xp33_ASAP7_75t_R _25_ (
    .Y(_10_),
    .A(_04_),
    .B(_09_)
  );
  NOR2xp33_ASAP7_75t_R _26_ (
    .Y(_11_),
    .A(_10_),
    .B(_05_)
  );
  NOR2xp33_ASAP7_75t_R _27_ (
    .Y(_12_),
    .A(_10_),
    .B(_11_)
  );
  AOI21xp33_ASAP7_75t_R _28_ (
    .Y(_13_),
    .A1(_06_),
    .A2(_12_),
    .B(rst)
  );
  AND3x1_ASAP7_75t_R _29_ (
    .Y(_14_),
    .A(_13_),
    .B(_07_),
    .C(_01_)
  );
  NAND2xp33_ASAP7_75t_R _30_ (
    .Y(_15_),
    .A(_02_),
    .B(_14_)
  );
  NAND3xp33_ASAP7_75t_R _31_ (
    .Y(active),
    .A(_12_),
    .B(_07_),
    .C(_06_)
  );
  AND2x2_ASAP7_75t_R _32_ (
    .Y(_16_),
    .A(_13_),
    .B(_07_)
  );
  OAI31xp33_ASAP7_75t_R _33_ (
    .Y(_17_),
    .A1(_16_),
    .A2(_01_),
    .A3(_02_),
    .B(_15_)
  );
  AOI321xp33_ASAP7_75t_R _34_ (
    .Y(_18_),
    .A1(_08_),
    .A2(_01_),
    .A3(_02_),
    .B1(_08_),
    .B2(_03_),
    .C(_16_)
  );
  O2A1O1Ixp33_ASAP7_75t_R _35_ (
    .Y(_19_),
    .A1(_09_),
    .A2(_04_),
    .B(_10_),
    .C(_16_)
  );
  AOI211xp5_ASAP7_75t_R _36_ (
    .Y(_20_),
    .A1(_10_),
    .A2(_05_),
    .B(_16_),
    .C(_11_)
  );
  O2A1O1Ixp33_ASAP7_75t_R _37_ (
    .Y(_21_),
    .A1(_12_),
    .A2(_06_),
    .B(_07_),
    .C(rst)
  );
endmodule
