// Booth radix-4 product of a sample and a 14-bit constant, plus a small term, in
// carry-save form. The term may use only odd bit positions up to 11.
module rdo_txfm_mult #(
  parameter int W = 17,
  parameter int PW = 31
) (
  input  logic signed [W-1:0] a,
  input  rdo_txfm_pkg::booth_t digits,
  input  logic [11:0] term,
  output logic [PW-1:0] sum,
  output logic [PW-1:0] carry
);

  // A row is d * a in W + 2 bits. Its sign bit s at weight 2^(W+1) counts -s, written as
  // (1 - s) - 1: the row holds the inverted sign and one constant row holds every -1.
  function automatic logic [PW-1:0] sign_constant();
    logic [PW-1:0] total;
    total = '0;
    for (int j = 0; j < 7; j++) begin
      total = total - (PW'(1) << (W + 1 + 2 * j));
    end
    return total;
  endfunction

  localparam logic [PW-1:0] SIGNS = sign_constant();

  logic [W+1:0] single;
  logic [W+1:0] double;
  logic [7:0][PW-1:0] rows;

  assign single = (W+2)'(a);
  assign double = (W+2)'(a) << 1;

  // A negative digit is the complement plus one at the digit's weight
  for (genvar j = 0; j < 7; j++) begin : g_row
    logic [W+1:0] magnitude;
    logic [W+1:0] value;
    assign magnitude = digits.two[j] ? double : (digits.one[j] ? single : '0);
    assign value = digits.neg[j] ? ~magnitude : magnitude;
    assign rows[j] = PW'({~value[W+1], value[W:0]}) << (2 * j);
  end

  // The corrections use the even positions up to 12, the term the odd ones
  always_comb begin
    rows[7] = SIGNS | PW'(term);
    for (int j = 0; j < 7; j++) begin
      rows[7][2*j] = digits.neg[j];
    end
  end

  rdo_txfm_csa #(
    .ROWS(8),
    .WIDTH(PW)
  ) u_csa (
    .rows(rows),
    .sum(sum),
    .carry(carry)
  );

endmodule
