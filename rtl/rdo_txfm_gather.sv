// Input stage: collects the samples of a line in a window and forms every first-layer
// value as a signed sum of up to four samples, in the order the first stage needs.
// The inverse scales a 2:1 row by 1/sqrt(2) and clamps it to 16 bits on the way in.
module rdo_txfm_gather #(
  parameter bit INVERSE = 1'b0,
  parameter int DW = rdo_txfm_pkg::data_w(INVERSE),
  parameter int DEPTH_OUT = 1
) (
  input  logic clk,
  input  logic [3:0][15:0] in_samples,
  input  logic in_rect,
  input  rdo_txfm_pkg::gather_ctrl_t ctrl,
  input  rdo_txfm_pkg::gather_select_t sel,
  input  logic row_shift,
  output logic [3:0][DEPTH_OUT-1:0][DW-1:0] out_taps
);
  import rdo_txfm_pkg::*;

  localparam gather_table_t TABLE = gather_table(INVERSE);
  localparam int SW = 16;

  logic [INPUT_DEPTH-1:0][3:0][SW-1:0] window;

  // The inverse scales a 2:1 row on the way in
  if (INVERSE) begin : g_scale
    logic [3:0][SW-1:0] in_q;

    always_ff @(posedge clk) begin
      in_q <= in_samples;
    end

    localparam int PW = SW + 14;
    logic [3:0][PW-1:0] scale_sum;
    logic [3:0][PW-1:0] scale_carry;
    logic [3:0][PW-1:0] sum_q;
    logic [3:0][PW-1:0] carry_q;
    logic [3:0][SW-1:0] raw_q;
    logic rect_q;

    for (genvar l = 0; l < 4; l++) begin : g_lane
      rdo_txfm_cmul #(.W(SW), .PW(PW), .K(HALF_SQRT2), .ROUND(2048)) u_mul (
        .x(in_q[l]),
        .sum(scale_sum[l]),
        .carry(scale_carry[l])
      );
    end

    always_ff @(posedge clk) begin
      sum_q <= scale_sum;
      carry_q <= scale_carry;
      raw_q <= in_q;
      rect_q <= in_rect;
    end

    // The scaled value is within 16 bits, so the clamp never acts
    always_ff @(posedge clk) begin
      for (int l = 0; l < 4; l++) begin
        logic [PW-1:0] total;
        total = sum_q[l] + carry_q[l];
        window[0][l] <= rect_q ? total[12 +: SW] : raw_q[l];
      end
      window[INPUT_DEPTH-1:1] <= window[INPUT_DEPTH-2:0];
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      window[0] <= in_samples;
      window[INPUT_DEPTH-1:1] <= window[INPUT_DEPTH-2:0];
    end
  end

  // Window positions that some configuration selects, per lane and term
  function automatic logic [INPUT_DEPTH-1:0][3:0] used(input int lane, input int term);
    logic [INPUT_DEPTH-1:0][3:0] mask;
    gather_term_t g;
    mask = '0;
    for (int code = 0; code < LINE_CODES; code++) begin
      g = TABLE[code][lane][term];
      if (g.use_term) begin
        mask[g.tap][g.lane] = 1'b1;
      end
    end
    return mask;
  endfunction

  function automatic logic [SW-1:0] pick(input logic [INPUT_DEPTH-1:0][3:0][SW-1:0] values, input input_select_t s,
                                         input logic [INPUT_DEPTH-1:0][3:0] mask);
    logic [SW-1:0] value;
    value = '0;
    for (int t = 0; t < INPUT_DEPTH; t++) begin
      for (int l = 0; l < 4; l++) begin
        if (mask[t][l] && s[4*t+l]) begin
          value = value | values[t][l];
        end
      end
    end
    return value;
  endfunction

  // Two pair sums, then the total; a negated term is its complement plus one
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [1:0][DW+1:0] pair_q;
    logic [3:0][DW+1:0] term;

    for (genvar j = 0; j < 4; j++) begin : g_term
      localparam logic [INPUT_DEPTH-1:0][3:0] USED = used(lane, j);
      logic signed [SW-1:0] value;
      assign value = pick(window, sel[lane][j], USED);
      assign term[j] = ctrl[lane][j].neg ? ~(DW+2)'(value) : (DW+2)'(value);
    end

    always_ff @(posedge clk) begin
      pair_q[0] <= term[0] + term[1] + (DW+2)'(ctrl[lane][0].neg) + (DW+2)'(ctrl[lane][1].neg);
      pair_q[1] <= term[2] + term[3] + (DW+2)'(ctrl[lane][2].neg) + (DW+2)'(ctrl[lane][3].neg);
    end

    logic [DW+1:0] total;
    assign total = pair_q[0] + pair_q[1];

    always_ff @(posedge clk) begin
      out_taps[lane][0] <= row_shift ? DW'(total << 2) : DW'(total);
      for (int t = 1; t < DEPTH_OUT; t++) begin
        out_taps[lane][t] <= out_taps[lane][t-1];
      end
    end
  end

endmodule
