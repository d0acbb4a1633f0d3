// Pair unit front: operand sum, then the three Booth products in carry-save form,
// P1 = k1 (x + y), P2 = k2 y + ROUND and P3 = k3 x + ROUND (+ 2 when v takes -P1, for the
// complement of P1's two vectors). The constants arrive a cycle after the operands.
module rdo_txfm_pair #(
  parameter int DW = 16,
  parameter int PW = 28,
  parameter int ROUND = 2048
) (
  input  logic clk,
  input  logic signed [DW-1:0] x,
  input  logic signed [DW-1:0] y,
  input  rdo_txfm_pkg::pair_ctrl_t constants,
  output logic [2:0][PW-1:0] sum,
  output logic [2:0][PW-1:0] carry,
  output logic p1_neg
);
  import rdo_txfm_pkg::*;

  logic signed [DW:0] both_q;
  logic signed [DW-1:0] x_q;
  logic signed [DW-1:0] y_q;

  // Operands and their sum
  always_ff @(posedge clk) begin
    both_q <= (DW+1)'(x) + (DW+1)'(y);
    x_q <= x;
    y_q <= y;
  end

  // Products
  logic [2:0][PW-1:0] sum_d;
  logic [2:0][PW-1:0] carry_d;

  rdo_txfm_mult #(.W(DW + 1), .PW(PW)) u_p1 (
    .a(both_q),
    .digits(constants.k1),
    .term(12'd0),
    .sum(sum_d[0]),
    .carry(carry_d[0])
  );

  rdo_txfm_mult #(.W(DW), .PW(PW)) u_p2 (
    .a(y_q),
    .digits(constants.k2),
    .term(12'(ROUND)),
    .sum(sum_d[1]),
    .carry(carry_d[1])
  );

  rdo_txfm_mult #(.W(DW), .PW(PW)) u_p3 (
    .a(x_q),
    .digits(constants.k3),
    .term(12'(ROUND) | {10'd0, constants.p1_neg, 1'b0}),
    .sum(sum_d[2]),
    .carry(carry_d[2])
  );

  always_ff @(posedge clk) begin
    sum <= sum_d;
    carry <= carry_d;
    p1_neg <= constants.p1_neg;
  end

endmodule
