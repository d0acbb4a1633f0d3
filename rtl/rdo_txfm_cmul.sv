// Product of a sample and a fixed constant plus a rounding term, in carry-save form
module rdo_txfm_cmul #(
  parameter int W = 17,
  parameter int PW = 31,
  parameter int K = 2896,
  parameter int ROUND = 2048
) (
  input  logic signed [W-1:0] x,
  output logic [PW-1:0] sum,
  output logic [PW-1:0] carry
);

  // Canonical signed digits of K: +1, -1 or 0 at every bit position
  function automatic int digit(input int value, input int index);
    int rest;
    int d;
    rest = value;
    d = 0;
    for (int i = 0; i <= index; i++) begin
      if ((rest & 1) != 0) begin
        d = 2 - (rest & 3);
        rest = rest - d;
      end else begin
        d = 0;
      end
      rest = rest >>> 1;
    end
    return d;
  endfunction

  function automatic int digit_count(input int value);
    int count;
    count = 0;
    for (int i = 0; i < 16; i++) begin
      if (digit(value, i) != 0) begin
        count++;
      end
    end
    return count;
  endfunction

  // Complementing before the shift leaves +2^i to add for every negative digit
  function automatic int correction(input int value);
    int total;
    total = 0;
    for (int i = 0; i < 16; i++) begin
      if (digit(value, i) < 0) begin
        total = total + (1 << i);
      end
    end
    return total;
  endfunction

  function automatic int digit_index(input int value, input int n);
    int count;
    count = 0;
    for (int i = 0; i < 16; i++) begin
      if (digit(value, i) != 0) begin
        if (count == n) begin
          return i;
        end
        count++;
      end
    end
    return 0;
  endfunction

  localparam int DIGITS = digit_count(K);

  logic [PW-1:0] wide;
  logic [DIGITS:0][PW-1:0] rows;

  assign wide = PW'(x);

  for (genvar n = 0; n < DIGITS; n++) begin : g_row
    localparam int P = digit_index(K, n);
    if (digit(K, P) > 0) begin : g_plus
      assign rows[n] = wide << P;
    end else begin : g_minus
      assign rows[n] = (~wide) << P;
    end
  end

  assign rows[DIGITS] = PW'(correction(K) + ROUND);

  rdo_txfm_csa #(
    .ROWS(DIGITS + 1),
    .WIDTH(PW)
  ) u_csa (
    .rows(rows),
    .sum(sum),
    .carry(carry)
  );

endmodule
