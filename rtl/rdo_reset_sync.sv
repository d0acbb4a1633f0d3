// Reset synchroniser: reset asserts with reset_n at once and releases on the
// second clk edge after reset_n rises. The DFFASRHQNx1 output QN is the
// inverse of its state, so the first stage is preset through SETN (QN low
// while reset_n is low) and loads QN = !D = 1 after the release, while the
// second stage is cleared through RESETN (QN high) and loads the inverse of
// the first stage. These two flops stay off the scan chains.
module rdo_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic released;

  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK(clk),
    .D(1'b0),
    .SETN(reset_n),
    .RESETN(1'b1),
    .QN(released)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK(clk),
    .D(released),
    .SETN(1'b1),
    .RESETN(reset_n),
    .QN(reset)
  );

endmodule
