// Output stage: holds the last stage's values in a window and sends them in natural
// order, four consecutive samples a beat. The forward engine then applies the row shift,
// the 2:1 scaling by sqrt(2) and the clamp; the inverse adds the last Hadamard steps of
// the DCT, negates the ADST's odd outputs and applies its pass shift and clamp.
module rdo_txfm_scatter #(
  parameter bit INVERSE = 1'b0,
  parameter int DW = rdo_txfm_pkg::data_w(INVERSE),
  parameter int OW = rdo_pkg::ENGINE_OUT_W
) (
  input  logic clk,
  input  logic [3:0][DW-1:0] in_values,
  // Per output beat: window positions, then the forward row shift and scaling
  input  rdo_txfm_pkg::scatter_ctrl_t ctrl,
  input  rdo_txfm_pkg::scatter_select_t sel,
  input  logic [2:0] post_shift,
  input  logic [3:0] post_round,
  input  logic post_rect,
  input  logic [2:0] out_shift,
  input  logic [3:0] out_round,
  input  logic out_row,
  output logic [3:0][OW-1:0] out_samples
);
  import rdo_txfm_pkg::*;

  localparam scatter_table_t TABLE = scatter_table(INVERSE);
  localparam int DEPTH = output_depth(INVERSE);

  function automatic logic [DEPTH-1:0][3:0] used(input int lane, input int which);
    logic [DEPTH-1:0][3:0] mask;
    scatter_lane_t s;
    mask = '0;
    for (int code = 0; code < LINE_CODES; code++) begin
      s = TABLE[code][lane];
      if (config_valid(code >> 3) && (code & 7) < (1 << config_log2(code >> 3)) / 4) begin
        case (which)
          0: mask[s.a.tap][s.a.lane] = 1'b1;
          1: if (s.use_b) mask[s.b.tap][s.b.lane] = 1'b1;
          default: if (s.use_c) mask[s.c.tap][s.c.lane] = 1'b1;
        endcase
      end
    end
    return mask;
  endfunction

  function automatic logic [DW-1:0] pick(input logic [DEPTH-1:0][3:0][DW-1:0] values, input output_select_t s,
                                         input logic [DEPTH-1:0][3:0] mask);
    logic [DW-1:0] value;
    value = '0;
    for (int t = 0; t < DEPTH; t++) begin
      for (int l = 0; l < 4; l++) begin
        if (mask[t][l] && s[4*t+l]) begin
          value = value | values[t][l];
        end
      end
    end
    return value;
  endfunction

  function automatic logic signed [OW-1:0] clamp16(input logic signed [OW+1:0] value);
    if (value > (OW+2)'(32767)) begin
      return OW'(32767);
    end
    if (value < -(OW+2)'(32768)) begin
      return -OW'(32768);
    end
    return OW'(value);
  endfunction

  logic [DEPTH-1:0][3:0][DW-1:0] window;

  // The last stage's output register is the window's first position
  assign window[0] = in_values;

  always_ff @(posedge clk) begin
    window[DEPTH-1:1] <= window[DEPTH-2:0];
  end

  if (!INVERSE) begin : g_forward
    localparam int PW = DW + 14;

    for (genvar lane = 0; lane < 4; lane++) begin : g_out
      localparam logic [DEPTH-1:0][3:0] USED = used(lane, 0);
      logic signed [DW:0] picked;
      logic signed [DW:0] shifted_q;
      logic [PW-1:0] sum;
      logic [PW-1:0] carry;
      logic [PW-1:0] sum_q;
      logic [PW-1:0] carry_q;
      logic signed [DW:0] plain_q;
      logic rect_q;

      // Round2 by the row shift
      assign picked = (DW+1)'($signed(pick(window, sel[lane][0], USED)));

      always_ff @(posedge clk) begin
        shifted_q <= (picked + $signed((DW+1)'(post_round))) >>> post_shift;
      end

      // Scaling by sqrt(2) for 2:1 rows
      rdo_txfm_cmul #(.W(DW + 1), .PW(PW), .K(SQRT2), .ROUND(2048)) u_mul (
        .x(shifted_q),
        .sum(sum),
        .carry(carry)
      );

      always_ff @(posedge clk) begin
        sum_q <= sum;
        carry_q <= carry;
        plain_q <= shifted_q;
        rect_q <= post_rect;
      end

      // Clamp to 16 bits after the row pass, a cycle after the add; a column
      // result is within 18 bits
      logic signed [OW+1:0] value_q;

      always_ff @(posedge clk) begin
        logic [PW-1:0] total;
        total = sum_q + carry_q;
        value_q <= rect_q ? (OW+2)'($signed(total[12 +: DW + 2])) : (OW+2)'(plain_q);
      end

      always_ff @(posedge clk) begin
        out_samples[lane] <= out_row ? clamp16(value_q) : OW'(value_q);
      end
    end
  end else begin : g_inverse
    for (genvar lane = 0; lane < 4; lane++) begin : g_out
      localparam logic [DEPTH-1:0][3:0] USED_A = used(lane, 0);
      localparam logic [DEPTH-1:0][3:0] USED_B = used(lane, 1);
      localparam logic [DEPTH-1:0][3:0] USED_C = used(lane, 2);
      logic signed [OW-1:0] a;
      logic signed [OW-1:0] b;
      logic signed [OW-1:0] c;
      logic signed [OW-1:0] first_q;
      logic signed [OW-1:0] c_q;
      logic use_c_q;
      logic sub_c_q;
      logic negate_q;
      logic signed [OW-1:0] second_q;

      assign a = OW'($signed(pick(window, sel[lane][0], USED_A)));
      assign b = OW'($signed(pick(window, sel[lane][1], USED_B)));
      assign c = OW'($signed(pick(window, sel[lane][2], USED_C)));

      // Level 1: H(i, 15 - i) of the 16-point DCT, clamped
      always_ff @(posedge clk) begin
        if (ctrl[lane].use_b) begin
          first_q <= clamp16(ctrl[lane].sub_b ? (OW+2)'(a) - (OW+2)'(b) : (OW+2)'(a) + (OW+2)'(b));
        end else begin
          first_q <= a;
        end
        c_q <= c;
        use_c_q <= ctrl[lane].use_c;
        sub_c_q <= ctrl[lane].sub_c;
        negate_q <= ctrl[lane].negate;
      end

      // Level 2: H(i, 31 - i) of the 32-point DCT, clamped, or the ADST's negation
      always_ff @(posedge clk) begin
        if (use_c_q) begin
          second_q <= clamp16(sub_c_q ? (OW+2)'(first_q) - (OW+2)'(c_q) : (OW+2)'(first_q) + (OW+2)'(c_q));
        end else begin
          second_q <= negate_q ? -first_q : first_q;
        end
      end

      // Pass shift; a row result is clamped to 16 bits
      always_ff @(posedge clk) begin
        logic signed [OW:0] biased;
        logic signed [OW:0] shifted;
        biased = (OW+1)'(second_q) + $signed((OW+1)'(out_round));
        shifted = biased >>> out_shift;
        out_samples[lane] <= out_row ? clamp16((OW+2)'(shifted)) : OW'(shifted);
      end
    end
  end

endmodule
