// Rotation stage with two pair units. It also forms the identity scalings and the
// 4-point ADST, whose outputs add products of both units before the rounding.
module rdo_txfm_rot2_stage #(
  parameter bit INVERSE = 1'b0,
  parameter int STAGE = 6,
  parameter int DW = rdo_txfm_pkg::data_w(INVERSE),
  parameter int PW = rdo_txfm_pkg::product_w(INVERSE),
  parameter int DEPTH_IN = rdo_txfm_pkg::stage_depth(INVERSE, STAGE),
  parameter int DEPTH_OUT = 1
) (
  input  logic clk,
  input  logic [3:0][DEPTH_IN-1:0][DW-1:0] taps,
  input  rdo_txfm_pkg::rot2_ctrl_t ctrl,
  input  rdo_txfm_pkg::pair_ctrl_t [1:0] constants,
  output logic [3:0][DEPTH_OUT-1:0][DW-1:0] out_taps
);
  import rdo_txfm_pkg::*;

  localparam rot2_table_t TABLE = rot2_table(INVERSE, STAGE);

  // Sources that some code selects: 0 x0, 1 y0, 2 x1, 3 y1
  function automatic logic [3:0][3:0] used(input int which);
    logic [3:0][3:0] mask;
    source_t s;
    mask = '0;
    for (int code = 0; code < CODES; code++) begin
      if (code_used(code)) begin
        case (which)
          0: s = TABLE[code].pair0.x;
          1: s = TABLE[code].pair0.y;
          2: s = TABLE[code].pair1.x;
          default: s = TABLE[code].pair1.y;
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

  localparam logic [3:0][3:0] USED_X0 = used(0);
  localparam logic [3:0][3:0] USED_Y0 = used(1);
  localparam logic [3:0][3:0] USED_X1 = used(2);
  localparam logic [3:0][3:0] USED_Y1 = used(3);

  // Shift and mode follow the data through the pair units
  logic [2:0][1:0] shift_q;
  logic [2:0] adst4_q;

  always_ff @(posedge clk) begin
    shift_q[0] <= ctrl.shift;
    adst4_q[0] <= ctrl.adst4;
    shift_q[2:1] <= shift_q[1:0];
    adst4_q[2:1] <= adst4_q[1:0];
  end

  logic [1:0][2:0][PW-1:0] product_sum;
  logic [1:0][2:0][PW-1:0] product_carry;
  logic [1:0] p1_neg;

  rdo_txfm_pair #(.DW(DW), .PW(PW), .ROUND(0)) u_pair0 (
    .clk(clk),
    .x(pick(taps, ctrl.pair0.x, USED_X0)),
    .y(pick(taps, ctrl.pair0.y, USED_Y0)),
    .constants(constants[0]),
    .sum(product_sum[0]),
    .carry(product_carry[0]),
    .p1_neg(p1_neg[0])
  );

  rdo_txfm_pair #(.DW(DW), .PW(PW), .ROUND(0)) u_pair1 (
    .clk(clk),
    .x(pick(taps, ctrl.pair1.x, USED_X1)),
    .y(pick(taps, ctrl.pair1.y, USED_Y1)),
    .constants(constants[1]),
    .sum(product_sum[1]),
    .carry(product_carry[1]),
    .p1_neg(p1_neg[1])
  );

  // Unrounded u and v of both units
  logic [3:0][PW-1:0] exact;
  logic [3:0][PW-1:0] exact_q;

  for (genvar p = 0; p < 2; p++) begin : g_exact
    logic [3:0][PW-1:0] u_rows;
    logic [3:0][PW-1:0] v_rows;
    logic [PW-1:0] u_sum;
    logic [PW-1:0] u_carry;
    logic [PW-1:0] v_sum;
    logic [PW-1:0] v_carry;

    assign u_rows = {product_sum[p][0], product_carry[p][0], product_sum[p][1], product_carry[p][1]};
    assign v_rows = {product_sum[p][0] ^ {PW{p1_neg[p]}}, product_carry[p][0] ^ {PW{p1_neg[p]}},
                     product_sum[p][2], product_carry[p][2]};

    rdo_txfm_csa #(.ROWS(4), .WIDTH(PW)) u_u_csa (.rows(u_rows), .sum(u_sum), .carry(u_carry));
    rdo_txfm_csa #(.ROWS(4), .WIDTH(PW)) u_v_csa (.rows(v_rows), .sum(v_sum), .carry(v_carry));

    assign exact[2*p] = u_sum + u_carry;
    assign exact[2*p+1] = v_sum + v_carry;
  end

  always_ff @(posedge clk) begin
    exact_q <= exact;
  end

  // Lane sums: u0, v0, u1, v1, or the 4-point ADST's A + D, C -+ D, E and the fourth
  // output from A, C and D (A = u0, C = v0, D = u1, E = v1). A subtracted term is its
  // complement, and its plus one rides on the rounding constant.
  for (genvar l = 0; l < 4; l++) begin : g_round
    logic [PW-1:0] first;
    logic [PW-1:0] second;
    logic [PW-1:0] third;
    logic [PW-1:0] round;
    logic [PW-1:0] rounded;
    logic [DW-1:0] result;

    always_comb begin
      first = exact_q[l];
      second = '0;
      third = '0;
      round = PW'(2048 >> shift_q[2]);
      if (adst4_q[2]) begin
        case (l)
          0: second = exact_q[2];
          1: begin
            second = INVERSE ? exact_q[2] : ~exact_q[2];
            round = round + PW'(INVERSE ? 0 : 1);
          end
          2: first = exact_q[3];
          default: begin
            first = exact_q[1];
            second = INVERSE ? exact_q[0] : ~exact_q[0];
            third = INVERSE ? ~exact_q[2] : exact_q[2];
            round = round + PW'(1);
          end
        endcase
      end
    end

    assign rounded = first + second + third + round;

    always_comb begin
      case (shift_q[2])
        2'd1: result = rounded[11 +: DW];
        2'd2: result = rounded[10 +: DW];
        default: result = rounded[12 +: DW];
      endcase
    end

    always_ff @(posedge clk) begin
      out_taps[l][0] <= result;
      for (int t = 1; t < DEPTH_OUT; t++) begin
        out_taps[l][t] <= out_taps[l][t-1];
      end
    end
  end

endmodule
