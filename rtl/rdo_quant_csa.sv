// Carry-save reduction of ROWS unsigned addends to a sum and a carry vector, registered when
// REGISTERED is set. LIVE marks the bits of each row that can be 1. The live bits are packed down
// each column before a Wallace tree of full adders, so the depth follows the tallest column, and
// output bits that are always 0 get no flop.
module rdo_quant_csa #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8,
  parameter logic [ROWS-1:0][WIDTH-1:0] LIVE = '1,
  parameter bit REGISTERED = 1'b1
) (
  input  logic clk,
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // Live bits are first packed down each column, so the tree only sees the tallest column
  function automatic int height();
    int tallest;
    int count;
    tallest = 0;
    for (int b = 0; b < WIDTH; b++) begin
      count = 0;
      for (int r = 0; r < ROWS; r++) begin
        count = count + int'(LIVE[r][b]);
      end
      if (count > tallest) begin
        tallest = count;
      end
    end
    return (tallest < 1) ? 1 : tallest;
  endfunction

  localparam int PACKED = height();

  typedef logic [PACKED-1:0][WIDTH-1:0] masks_t;

  // Input row whose bit b is the r-th live bit of column b, or -1
  function automatic int source(input int r, input int b);
    int found;
    int result;
    found = 0;
    result = -1;
    for (int row = 0; row < ROWS; row++) begin
      if (LIVE[row][b]) begin
        if (found == r) begin
          result = row;
        end
        found = found + 1;
      end
    end
    return result;
  endfunction

  function automatic masks_t packed_live();
    masks_t live;
    live = '0;
    for (int r = 0; r < PACKED; r++) begin
      for (int b = 0; b < WIDTH; b++) begin
        live[r][b] = source(r, b) >= 0;
      end
    end
    return live;
  endfunction

  // Addends left after a number of full-adder levels
  function automatic int rows_after(input int levels);
    int count;
    count = PACKED;
    for (int level = 0; level < levels; level++) begin
      count = count / 3 * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int depth();
    int levels;
    levels = 0;
    for (int level = 0; level < 16; level++) begin
      if (rows_after(level) > 2) begin
        levels = level + 1;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = depth();

  // The tree run on the masks of bits that can be 1
  function automatic masks_t live_after(input int levels);
    masks_t live;
    masks_t next;
    int count;
    int groups;
    live = packed_live();
    count = PACKED;
    for (int level = 0; level < levels; level++) begin
      next = '0;
      groups = count / 3;
      for (int g = 0; g < PACKED / 3; g++) begin
        if (g < groups) begin
          next[2*g] = live[3*g] | live[3*g+1] | live[3*g+2];
          next[2*g+1] = ((live[3*g] & live[3*g+1]) | (live[3*g] & live[3*g+2]) | (live[3*g+1] & live[3*g+2])) << 1;
        end
      end
      for (int r = 0; r < PACKED; r++) begin
        if (r >= 3 * groups && r < count) begin
          next[r - groups] = live[r];
        end
      end
      live = next;
      count = count / 3 * 2 + count % 3;
    end
    return live;
  endfunction

  localparam masks_t LIVE_OUT = live_after(LEVELS);
  localparam logic [WIDTH-1:0] SUM_LIVE = LIVE_OUT[0];
  localparam logic [WIDTH-1:0] CARRY_LIVE = (rows_after(LEVELS) > 1) ? LIVE_OUT[1] : '0;

  for (genvar level = 0; level <= LEVELS; level++) begin : stage
    localparam int COUNT = rows_after(level);
    logic [WIDTH-1:0] row [COUNT];

    if (level == 0) begin : inputs
      for (genvar r = 0; r < COUNT; r++) begin : pack
        for (genvar b = 0; b < WIDTH; b++) begin : column
          localparam int SOURCE = source(r, b);
          if (SOURCE >= 0) begin : live
            assign row[r][b] = rows[SOURCE][b];
          end else begin : dead
            assign row[r][b] = 1'b0;
          end
        end
      end
    end else begin : reduce
      localparam int PREVIOUS = rows_after(level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        assign a = stage[level-1].row[3*g];
        assign b = stage[level-1].row[3*g+1];
        assign c = stage[level-1].row[3*g+2];
        assign row[2*g] = a ^ b ^ c;
        assign row[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 3 * GROUPS; r < PREVIOUS; r++) begin : pass
        assign row[r - GROUPS] = stage[level-1].row[r];
      end
    end
  end

  logic [WIDTH-1:0] tree_sum;
  logic [WIDTH-1:0] tree_carry;

  assign tree_sum = stage[LEVELS].row[0];

  if (rows_after(LEVELS) > 1) begin : two_rows
    assign tree_carry = stage[LEVELS].row[1];
  end else begin : one_row
    assign tree_carry = '0;
  end

  // Output bits, with a flop only where the bit can be 1
  for (genvar i = 0; i < WIDTH; i++) begin : bit_out
    if (!REGISTERED) begin : direct
      assign sum[i] = tree_sum[i];
      assign carry[i] = tree_carry[i];
    end else begin : registered
      if (SUM_LIVE[i]) begin : sum_flop
        logic q;
        always_ff @(posedge clk) begin
          q <= tree_sum[i];
        end
        assign sum[i] = q;
      end else begin : sum_zero
        assign sum[i] = 1'b0;
      end

      if (CARRY_LIVE[i]) begin : carry_flop
        logic q;
        always_ff @(posedge clk) begin
          q <= tree_carry[i];
        end
        assign carry[i] = q;
      end else begin : carry_zero
        assign carry[i] = 1'b0;
      end
    end
  end

endmodule
