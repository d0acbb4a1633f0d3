// Quantizer and dequantizer for one beat of forward coefficients, a tile of eight.
// A level is round(|c| * dqDenom / q) by a 16-bit reciprocal multiply, capped at 32767, and the
// dequantized value is (|level| * q) / dqDenom with the sign restored and clamped to 16 bits.
// Each multiply takes a carry-save stage and an add stage, with the cap and the sign of the level
// in a stage between them, so a beat comes out QUANT_LATENCY cycles after it went in. An abort
// drops every beat of its tag that has not reached the outputs.
module rdo_quant
  import rdo_pkg::*;
#(
  parameter int META_W = 8
) (
  input  logic clk,
  input  logic rst,

  input  logic in_valid,
  input  logic [TILE_SAMPLES*ENGINE_OUT_W-1:0] in_coef,
  input  logic [TILE_SAMPLES-1:0] in_dc,
  input  logic [7:0] in_qindex,
  input  logic in_dq_shift,
  input  tag_t in_tag,
  input  logic [META_W-1:0] in_meta,

  input  logic abort_valid,
  input  tag_t abort_tag,

  output logic out_valid,
  output logic [TILE_SAMPLES*LEVEL_W-1:0] out_level,
  output logic [TILE_SAMPLES*SAMPLE_W-1:0] out_dequant,
  output logic [TILE_SAMPLES*4-1:0] out_magnitude,
  output tag_t out_tag,
  output logic [META_W-1:0] out_meta
);

  localparam int QUANT_LATENCY = 6;

  localparam int COEF_W = ENGINE_OUT_W;
  localparam int STEP_W = 11;
  localparam int RECIP_W = 15;
  localparam int MULTIPLICAND_W = COEF_W + 1;
  localparam int PRODUCT_W = MULTIPLICAND_W + RECIP_W;

  // A reciprocal of 2^13 or more belongs to a step of 4 or 8 and is a power of two, so its top
  // three bits share one row and the multiply has 13 rows.
  localparam int QUANT_ROWS = RECIP_W - 2;
  localparam int MAGNITUDE_W = LEVEL_W - 1;

  // |level| * q stays below 2^19 for every 18-bit coefficient, because the level is at most
  // |c| * dqDenom / q plus one half, so the signed dequantizer product is held in 20 bits and the
  // specification's 24-bit mask never acts.
  localparam int DEQUANT_W = 20;

  // The quotient bits of the rounded product, from bit 16 up
  localparam int QUOTIENT_W = PRODUCT_W - 16;

  // Rows of the dequantizer: one per step bit, the correction of a negative level, and its
  // dqDenom - 1 at bit 0
  localparam int DEQUANT_ROWS = STEP_W + 2;

  typedef logic [QUANT_ROWS-1:0][PRODUCT_W-1:0] quant_rows_t;
  typedef logic [DEQUANT_ROWS-1:0][DEQUANT_W-1:0] dequant_rows_t;

  // Bits of the multiplier rows that can be 1
  function automatic quant_rows_t quant_live();
    quant_rows_t live;
    for (int i = 0; i < QUANT_ROWS - 1; i++) begin
      live[i] = PRODUCT_W'((1 << MULTIPLICAND_W) - 1) << i;
    end
    live[QUANT_ROWS-1] = PRODUCT_W'((1 << (MULTIPLICAND_W + 2)) - 1) << (QUANT_ROWS - 1);
    return live;
  endfunction

  function automatic dequant_rows_t dequant_live();
    dequant_rows_t live;
    for (int i = 0; i < STEP_W; i++) begin
      live[i] = DEQUANT_W'((1 << MAGNITUDE_W) - 1) << i;
    end
    live[STEP_W] = '1;
    live[STEP_W+1] = DEQUANT_W'(1);
    return live;
  endfunction

  // Beat pipeline, entry i holding the beat that went in i + 1 cycles ago
  logic [QUANT_LATENCY-1:0] keep;
  logic [QUANT_LATENCY-1:0] stage_valid;
  tag_t [QUANT_LATENCY-1:0] stage_tag;
  logic [QUANT_LATENCY-1:0][META_W-1:0] stage_meta;
  logic [QUANT_LATENCY-2:0] stage_dq_shift;

  logic [TILE_SAMPLES-1:0] s1_dc;
  logic [TILE_SAMPLES-1:0] s2_dc;
  logic [TILE_SAMPLES-1:0] s3_dc;
  logic [STEP_W-1:0] s1_dc_step;
  logic [STEP_W-1:0] s2_dc_step;
  logic [STEP_W-1:0] s3_dc_step;
  logic [STEP_W-1:0] s1_ac_step;
  logic [STEP_W-1:0] s2_ac_step;
  logic [STEP_W-1:0] s3_ac_step;
  logic [4:0] s3_dc_wrap;
  logic [4:0] s3_ac_wrap;

  // Step lookup
  logic [STEP_W-1:0] lookup_dc_step;
  logic [STEP_W-1:0] lookup_ac_step;
  logic [RECIP_W-1:0] lookup_dc_recip;
  logic [RECIP_W-1:0] lookup_ac_recip;

  rdo_qlookup u_lookup (
    .qindex(in_qindex),
    .dc_step(lookup_dc_step),
    .dc_recip(lookup_dc_recip),
    .ac_step(lookup_ac_step),
    .ac_recip(lookup_ac_recip)
  );

  // Abort drops
  always_comb begin
    keep[0] = in_valid && !(abort_valid && in_tag == abort_tag);
    for (int i = 1; i < QUANT_LATENCY; i++) begin
      keep[i] = stage_valid[i-1] && !(abort_valid && stage_tag[i-1] == abort_tag);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= keep;
    end
  end

  always_ff @(posedge clk) begin
    stage_tag <= {stage_tag[QUANT_LATENCY-2:0], in_tag};
    stage_meta <= {stage_meta[QUANT_LATENCY-2:0], in_meta};
    stage_dq_shift <= {stage_dq_shift[QUANT_LATENCY-3:0], in_dq_shift};
    s1_dc <= in_dc;
    s2_dc <= s1_dc;
    s3_dc <= s2_dc;
    s1_dc_step <= lookup_dc_step;
    s2_dc_step <= s1_dc_step;
    s3_dc_step <= s2_dc_step;
    s1_ac_step <= lookup_ac_step;
    s2_ac_step <= s1_ac_step;
    s3_ac_step <= s2_ac_step;
    s3_dc_wrap <= -s2_dc_step[4:0];
    s3_ac_wrap <= -s2_ac_step[4:0];
  end

  assign out_valid = stage_valid[QUANT_LATENCY-1];
  assign out_tag = stage_tag[QUANT_LATENCY-1];
  assign out_meta = stage_meta[QUANT_LATENCY-1];

  for (genvar k = 0; k < TILE_SAMPLES; k++) begin : lane
    logic [COEF_W-1:0] coef;
    logic [COEF_W-1:0] magnitude;
    logic [RECIP_W-1:0] recip;
    quant_rows_t quant_rows;
    logic [PRODUCT_W-1:0] quant_product;
    logic [MAGNITUDE_W-1:0] capped;
    dequant_rows_t dequant_rows;
    logic [DEQUANT_W-1:0] dequant_value;
    logic [DEQUANT_W-1:0] dequant_shifted;
    logic dequant_overflow;
    logic s1_negative;
    logic s2_negative;
    logic s3_negative;
    logic s4_negative;
    logic [MULTIPLICAND_W-1:0] s1_multiplicand;
    logic [RECIP_W-1:0] s1_recip;
    logic [PRODUCT_W-1:0] s2_sum;
    logic [PRODUCT_W-1:0] s2_carry;
    logic [QUOTIENT_W-1:0] s3_quotient;
    logic [MAGNITUDE_W-1:0] s4_flipped;
    logic [STEP_W-1:0] s4_step;
    logic [4:0] s4_wrap;
    logic [LEVEL_W-1:0] s4_level;
    logic [3:0] s4_cap;
    logic [DEQUANT_W-1:0] s5_sum;
    logic [DEQUANT_W-1:0] s5_carry;
    logic [LEVEL_W-1:0] s5_level;
    logic [3:0] s5_cap;
    logic [LEVEL_W-1:0] level;
    logic [SAMPLE_W-1:0] dequant;
    logic [3:0] cap;

    // Stage 1: sign, |c| * dqDenom and the reciprocal
    assign coef = in_coef[k*COEF_W +: COEF_W];
    assign magnitude = coef[COEF_W-1] ? -coef : coef;
    assign recip = in_dc[k] ? lookup_dc_recip : lookup_ac_recip;

    always_ff @(posedge clk) begin
      s1_negative <= coef[COEF_W-1];
      s2_negative <= s1_negative;
      s3_negative <= s2_negative;
      s4_negative <= s3_negative;
      s1_multiplicand <= in_dq_shift ? {magnitude, 1'b0} : {1'b0, magnitude};
      s1_recip <= recip;
    end

    // Stage 2: |c| * dqDenom * recip, carry-save
    for (genvar i = 0; i < QUANT_ROWS - 1; i++) begin : quant_row
      assign quant_rows[i] = s1_recip[i] ? (PRODUCT_W'(s1_multiplicand) << i) : '0;
    end
    assign quant_rows[QUANT_ROWS-1] = s1_recip[RECIP_W-1] ? (PRODUCT_W'(s1_multiplicand) << (RECIP_W - 1)) :
                                      s1_recip[RECIP_W-2] ? (PRODUCT_W'(s1_multiplicand) << (RECIP_W - 2)) :
                                      s1_recip[RECIP_W-3] ? (PRODUCT_W'(s1_multiplicand) << (RECIP_W - 3)) : '0;

    rdo_quant_csa #(
      .ROWS(QUANT_ROWS),
      .WIDTH(PRODUCT_W),
      .LIVE(quant_live())
    ) u_quant_csa (
      .clk(clk),
      .rows(quant_rows),
      .sum(s2_sum),
      .carry(s2_carry)
    );

    // Stage 3: round and shift by 16
    assign quant_product = s2_sum + s2_carry + PRODUCT_W'(1 << 15);

    always_ff @(posedge clk) begin
      s3_quotient <= quant_product[PRODUCT_W-1:16];
    end

    // Stage 4: cap at 32767, the signed level, and the dequantizer's operands. For a negative
    // level the rows take ~|level|, and the correction rows add q + dqDenom - 1 - (q << 15),
    // which turns the sum of the rows into -|level| * q + dqDenom - 1. Modulo 2^20 the
    // correction is q at bits 0 to 10, -q mod 32 at bits 15 to 19 and dqDenom - 1 at bit 0.
    assign capped = (|s3_quotient[QUOTIENT_W-1:MAGNITUDE_W]) ? '1 : s3_quotient[MAGNITUDE_W-1:0];

    always_ff @(posedge clk) begin
      s4_flipped <= capped ^ {MAGNITUDE_W{s3_negative}};
      s4_step <= s3_dc[k] ? s3_dc_step : s3_ac_step;
      s4_wrap <= s3_dc[k] ? s3_dc_wrap : s3_ac_wrap;
      s4_level <= s3_negative ? -LEVEL_W'(capped) : LEVEL_W'(capped);
      s4_cap <= (|capped[MAGNITUDE_W-1:4]) ? 4'hF : capped[3:0];
    end

    // Stage 5: |level| * q or -|level| * q + dqDenom - 1, carry-save
    for (genvar i = 0; i < STEP_W; i++) begin : dequant_row
      assign dequant_rows[i] = s4_step[i] ? (DEQUANT_W'(s4_flipped) << i) : '0;
    end
    assign dequant_rows[STEP_W] = s4_negative ? {s4_wrap, {(DEQUANT_W - STEP_W - 5){1'b0}}, s4_step} : '0;
    assign dequant_rows[STEP_W+1] = DEQUANT_W'(s4_negative && stage_dq_shift[3]);

    rdo_quant_csa #(
      .ROWS(DEQUANT_ROWS),
      .WIDTH(DEQUANT_W),
      .LIVE(dequant_live())
    ) u_dequant_csa (
      .clk(clk),
      .rows(dequant_rows),
      .sum(s5_sum),
      .carry(s5_carry)
    );

    always_ff @(posedge clk) begin
      s5_level <= s4_level;
      s5_cap <= s4_cap;
    end

    // Stage 6: divide by dqDenom (an arithmetic shift, exact for the negative form above) and clamp
    assign dequant_value = s5_sum + s5_carry;
    assign dequant_shifted = stage_dq_shift[4] ? {dequant_value[DEQUANT_W-1], dequant_value[DEQUANT_W-1:1]} : dequant_value;
    assign dequant_overflow = dequant_shifted[DEQUANT_W-1:15] != '0 && dequant_shifted[DEQUANT_W-1:15] != '1;

    always_ff @(posedge clk) begin
      level <= s5_level;
      cap <= s5_cap;
      if (dequant_overflow) begin
        dequant <= {dequant_shifted[DEQUANT_W-1], {(SAMPLE_W-1){!dequant_shifted[DEQUANT_W-1]}}};
      end else begin
        dequant <= dequant_shifted[SAMPLE_W-1:0];
      end
    end

    assign out_level[k*LEVEL_W +: LEVEL_W] = level;
    assign out_dequant[k*SAMPLE_W +: SAMPLE_W] = dequant;
    assign out_magnitude[k*4 +: 4] = cap;
  end

endmodule
