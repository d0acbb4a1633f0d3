// Carry-save compressor: reduces ROWS addends to a sum and a carry vector (modulo 2^WIDTH)
module rdo_txfm_csa #(
  parameter int ROWS = 3,
  parameter int WIDTH = 16
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  function automatic int rows_after(input int level);
    int n;
    n = ROWS;
    for (int l = 0; l < level; l++) begin
      n = n - n / 3;
    end
    return n;
  endfunction

  function automatic int level_count();
    int n;
    int count;
    n = ROWS;
    count = 0;
    while (n > 2) begin
      n = n - n / 3;
      count++;
    end
    return count;
  endfunction

  localparam int LEVELS = level_count();

  // Full-adder levels: every group of three rows becomes a sum and a shifted carry
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int N = rows_after(l);
    logic [N-1:0][WIDTH-1:0] level_rows;
    if (l == 0) begin : g_first
      assign level_rows = rows;
    end else begin : g_next
      localparam int M = rows_after(l - 1);
      localparam int G = M / 3;
      for (genvar g = 0; g < G; g++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        assign a = g_level[l-1].level_rows[3*g];
        assign b = g_level[l-1].level_rows[3*g+1];
        assign c = g_level[l-1].level_rows[3*g+2];
        assign level_rows[2*g] = a ^ b ^ c;
        assign level_rows[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (genvar i = 3 * G; i < M; i++) begin : g_pass
        assign level_rows[i-G] = g_level[l-1].level_rows[i];
      end
    end
  end

  if (ROWS == 1) begin : g_one
    assign sum = g_level[LEVELS].level_rows[0];
    assign carry = '0;
  end else begin : g_two
    assign sum = g_level[LEVELS].level_rows[0];
    assign carry = g_level[LEVELS].level_rows[1];
  end

endmodule
