// Rotation stage for angle 32 only: lanes 2 and 3 form Round2(2896 (x +- y), 12) or pass
module rdo_txfm_c32_stage #(
  parameter bit INVERSE = 1'b0,
  parameter int STAGE = 0,
  parameter int DW = rdo_txfm_pkg::data_w(INVERSE),
  parameter int PW = rdo_txfm_pkg::product_w(INVERSE),
  parameter int DEPTH_IN = rdo_txfm_pkg::stage_depth(INVERSE, STAGE),
  parameter int DEPTH_OUT = 1
) (
  input  logic clk,
  input  logic [3:0][DEPTH_IN-1:0][DW-1:0] taps,
  input  rdo_txfm_pkg::c32_ctrl_t ctrl,
  output logic [3:0][DEPTH_OUT-1:0][DW-1:0] out_taps
);
  import rdo_txfm_pkg::*;

  localparam c32_table_t TABLE = c32_table(INVERSE, STAGE);

  // Sources that some code selects: 0 pass0, 1 pass1, 2 x, 3 y
  function automatic logic [3:0][3:0] used(input int which);
    logic [3:0][3:0] mask;
    source_t s;
    mask = '0;
    for (int code = 0; code < CODES; code++) begin
      if (code_used(code)) begin
        case (which)
          0: s = TABLE[code].pass0;
          1: s = TABLE[code].pass1;
          2: s = TABLE[code].x;
          default: s = TABLE[code].y;
        endcase
        mask[s.lane][s.tap] = 1'b1;
      end
    end
    return mask;
  endfunction

  function automatic logic [DW-1:0] pick(input logic [3:0][DEPTH_IN-1:0][DW-1:0] values, input source_t source,
                                         input logic [3:0][3:0] mask);
    logic [DW-1:0] value;
    value = '0;
    for (int l = 0; l < 4; l++) begin
      for (int t = 0; t < DEPTH_IN; t++) begin
        if (mask[l][t] && source.lane == 2'(l) && source.tap == 2'(t)) begin
          value = value | values[l][t];
        end
      end
    end
    return value;
  endfunction

  localparam logic [3:0][3:0] USED_PASS0 = used(0);
  localparam logic [3:0][3:0] USED_PASS1 = used(1);
  localparam logic [3:0][3:0] USED_X = used(2);
  localparam logic [3:0][3:0] USED_Y = used(3);

  logic signed [DW-1:0] x;
  logic signed [DW-1:0] y;
  logic [3:0][DW-1:0] pass_q;
  logic signed [1:0][DW:0] both_q;
  logic rotate_q;

  assign x = pick(taps, ctrl.x, USED_X);
  assign y = pick(taps, ctrl.y, USED_Y);

  always_ff @(posedge clk) begin
    pass_q[0] <= pick(taps, ctrl.pass0, USED_PASS0);
    pass_q[1] <= pick(taps, ctrl.pass1, USED_PASS1);
    pass_q[2] <= x;
    pass_q[3] <= y;
    both_q[0] <= ctrl.sub2 ? (DW+1)'(x) - (DW+1)'(y) : (DW+1)'(x) + (DW+1)'(y);
    both_q[1] <= ctrl.sub3 ? (DW+1)'(x) - (DW+1)'(y) : (DW+1)'(x) + (DW+1)'(y);
    rotate_q <= ctrl.rotate;
  end

  logic [1:0][DW-1:0] rotated;

  for (genvar r = 0; r < 2; r++) begin : g_rotate
    logic [PW-1:0] sum;
    logic [PW-1:0] carry;
    logic [PW-1:0] total;
    rdo_txfm_cmul #(.W(DW + 1), .PW(PW), .K(HALF_SQRT2), .ROUND(2048)) u_mul (
      .x(both_q[r]),
      .sum(sum),
      .carry(carry)
    );
    assign total = sum + carry;
    assign rotated[r] = total[12 +: DW];
  end

  always_ff @(posedge clk) begin
    out_taps[0][0] <= pass_q[0];
    out_taps[1][0] <= pass_q[1];
    out_taps[2][0] <= rotate_q ? rotated[0] : pass_q[2];
    out_taps[3][0] <= rotate_q ? rotated[1] : pass_q[3];
    for (int l = 0; l < 4; l++) begin
      for (int t = 1; t < DEPTH_OUT; t++) begin
        out_taps[l][t] <= out_taps[l][t-1];
      end
    end
  end

endmodule
