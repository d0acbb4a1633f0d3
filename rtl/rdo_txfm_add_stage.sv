// Addition stage: every lane adds or subtracts two earlier values, or passes one
module rdo_txfm_add_stage #(
  parameter bit INVERSE = 1'b0,
  parameter int STAGE = 1,
  parameter int DW = rdo_txfm_pkg::data_w(INVERSE),
  parameter int DEPTH_IN = rdo_txfm_pkg::stage_depth(INVERSE, STAGE),
  parameter int DEPTH_OUT = 1
) (
  input  logic clk,
  input  logic [3:0][DEPTH_IN-1:0][DW-1:0] taps,
  input  rdo_txfm_pkg::add_ctrl_t ctrl,
  input  rdo_txfm_pkg::add_select_t sel,
  output logic [3:0][DEPTH_OUT-1:0][DW-1:0] out_taps
);
  import rdo_txfm_pkg::*;

  localparam add_table_t TABLE = add_table(INVERSE, STAGE);

  // Sources that some code selects, per lane and operand
  function automatic logic [3:0][3:0] used(input int lane, input bit second);
    logic [3:0][3:0] mask;
    mask = '0;
    for (int code = 0; code < CODES; code++) begin
      if (code_used(code)) begin
        if (!second) begin
          mask[TABLE[code][lane].a.lane][TABLE[code][lane].a.tap] = 1'b1;
        end else if (TABLE[code][lane].use_b) begin
          mask[TABLE[code][lane].b.lane][TABLE[code][lane].b.tap] = 1'b1;
        end
      end
    end
    return mask;
  endfunction

  function automatic logic [DW-1:0] pick(input logic [3:0][DEPTH_IN-1:0][DW-1:0] values, input stage_select_t s,
                                         input logic [3:0][3:0] mask);
    logic [DW-1:0] value;
    value = '0;
    for (int l = 0; l < 4; l++) begin
      for (int t = 0; t < DEPTH_IN; t++) begin
        if (mask[l][t] && s[4*t+l]) begin
          value = value | values[l][t];
        end
      end
    end
    return value;
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    localparam logic [3:0][3:0] USED_A = used(lane, 1'b0);
    localparam logic [3:0][3:0] USED_B = used(lane, 1'b1);
    logic signed [DW-1:0] a;
    logic signed [DW-1:0] b;
    logic signed [DW:0] total;
    logic signed [DW-1:0] result;

    assign a = pick(taps, sel[lane][0], USED_A);
    assign b = pick(taps, sel[lane][1], USED_B);
    assign total = (DW+1)'(a) + ((DW+1)'(b) ^ {(DW+1){ctrl[lane].sub_b}}) + (DW+1)'(ctrl[lane].sub_b);

    // The inverse Hadamard step clamps to 16 bits: the sum is in range when its bits
    // from 15 up are all equal
    if (INVERSE) begin : g_clamp
      logic in_range;
      assign in_range = (total[DW:15] == '0) || (total[DW:15] == '1);
      always_comb begin
        if (!ctrl[lane].use_b) begin
          result = a;
        end else if (in_range) begin
          result = DW'(total);
        end else begin
          result = total[DW] ? -DW'(32768) : DW'(32767);
        end
      end
    end else begin : g_plain
      assign result = ctrl[lane].use_b ? DW'(total) : a;
    end

    always_ff @(posedge clk) begin
      out_taps[lane][0] <= result;
      for (int t = 1; t < DEPTH_OUT; t++) begin
        out_taps[lane][t] <= out_taps[lane][t-1];
      end
    end
  end

endmodule
