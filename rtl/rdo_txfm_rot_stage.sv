// Rotation stage with one pair unit: lanes 0 and 1 pass, lanes 2 and 3 rotate or pass
module rdo_txfm_rot_stage #(
  parameter bit INVERSE = 1'b0,
  parameter int STAGE = 2,
  parameter int DW = rdo_txfm_pkg::data_w(INVERSE),
  parameter int PW = rdo_txfm_pkg::product_w(INVERSE),
  parameter int DEPTH_IN = rdo_txfm_pkg::stage_depth(INVERSE, STAGE),
  parameter int DEPTH_OUT = 1
) (
  input  logic clk,
  input  logic [3:0][DEPTH_IN-1:0][DW-1:0] taps,
  input  rdo_txfm_pkg::rot_ctrl_t ctrl,
  input  rdo_txfm_pkg::pair_ctrl_t constants,
  output logic [3:0][DEPTH_OUT-1:0][DW-1:0] out_taps
);
  import rdo_txfm_pkg::*;

  localparam rot_table_t TABLE = rot_table(INVERSE, STAGE);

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
          2: s = TABLE[code].pair.x;
          default: s = TABLE[code].pair.y;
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

  // Pass lanes, delayed to the pair unit's three cycles
  logic [1:0][1:0][DW-1:0] pass_q;

  always_ff @(posedge clk) begin
    pass_q[0][0] <= pick(taps, ctrl.pass0, USED_PASS0);
    pass_q[0][1] <= pick(taps, ctrl.pass1, USED_PASS1);
    pass_q[1] <= pass_q[0];
  end

  // Pair unit
  logic [2:0][PW-1:0] product_sum;
  logic [2:0][PW-1:0] product_carry;
  logic p1_neg;

  rdo_txfm_pair #(
    .DW(DW),
    .PW(PW)
  ) u_pair (
    .clk(clk),
    .x(pick(taps, ctrl.pair.x, USED_X)),
    .y(pick(taps, ctrl.pair.y, USED_Y)),
    .constants(constants),
    .sum(product_sum),
    .carry(product_carry),
    .p1_neg(p1_neg)
  );

  // u = P1 + P2, v = +-P1 + P3, each rounded by 12 bits (the products carry the rounding)
  logic [3:0][PW-1:0] u_rows;
  logic [3:0][PW-1:0] v_rows;
  logic [PW-1:0] u_sum;
  logic [PW-1:0] u_carry;
  logic [PW-1:0] v_sum;
  logic [PW-1:0] v_carry;
  logic [PW-1:0] u_total;
  logic [PW-1:0] v_total;

  assign u_rows = {product_sum[0], product_carry[0], product_sum[1], product_carry[1]};
  assign v_rows = {product_sum[0] ^ {PW{p1_neg}}, product_carry[0] ^ {PW{p1_neg}}, product_sum[2], product_carry[2]};

  rdo_txfm_csa #(.ROWS(4), .WIDTH(PW)) u_u_csa (.rows(u_rows), .sum(u_sum), .carry(u_carry));
  rdo_txfm_csa #(.ROWS(4), .WIDTH(PW)) u_v_csa (.rows(v_rows), .sum(v_sum), .carry(v_carry));

  assign u_total = u_sum + u_carry;
  assign v_total = v_sum + v_carry;

  always_ff @(posedge clk) begin
    out_taps[0][0] <= pass_q[1][0];
    out_taps[1][0] <= pass_q[1][1];
    out_taps[2][0] <= u_total[12 +: DW];
    out_taps[3][0] <= v_total[12 +: DW];
    for (int l = 0; l < 4; l++) begin
      for (int t = 1; t < DEPTH_OUT; t++) begin
        out_taps[l][t] <= out_taps[l][t-1];
      end
    end
  end

endmodule
