// Output of the quantizer: levels to the coefficient buffer slot of their
// type, dequantized values to the type's forward transpose region, level
// magnitudes to the rate sum, and the end of each column pass to the sequencer.
module rdo_quant_result
  import rdo_pkg::*;
  import rdo_datapath_pkg::*;
(
  input  logic clk,
  input  logic rst,
  output logic clock_enable,

  input  logic abort_valid,
  input  tag_t abort_tag,

  // Lookups
  input  logic [(1<<SEQ_W)-1:0][2:0] cand_w_log2,
  input  logic [(1<<SEQ_W)-1:0][2:0] cand_h_log2,
  input  logic [ENTRIES-1:0][3:0] entry_slot,
  input  logic [ENTRIES-1:0][2:0] entry_region,
  input  logic [(1<<SEQ_W)-1:0][15:0] cand_lambda,
  input  logic [(1<<SEQ_W)-1:0] cand_bank,
  input  logic [1:0][15:0][7:0] level_cost,
  input  logic [1:0][15:0][7:0] type_cost,

  // Quantizer
  input  logic quant_valid,
  input  logic [TILE_SAMPLES*LEVEL_W-1:0] quant_level,
  input  logic [TILE_SAMPLES*SAMPLE_W-1:0] quant_dequant,
  input  logic [TILE_SAMPLES*4-1:0] quant_magnitude,
  input  tag_t quant_tag,
  input  logic [QUANT_META_W-1:0] quant_meta,

  // Coefficient buffer
  output logic coef_write,
  output logic [3:0] coef_slot,
  output logic [6:0] coef_beat,
  output logic [127:0] coef_data,
  output logic [3:0] coef_nonzero,
  output logic coef_first,
  output logic coef_last,

  // Forward transpose
  output logic transpose_write,
  output logic [2:0] transpose_region,
  output logic [3:0] transpose_column,
  output logic [2:0] transpose_quad,
  output logic [2:0] transpose_w_log2,
  output logic [127:0] transpose_data,

  // Rate
  output logic rate_valid,
  output tag_t rate_tag,
  output logic [TILE_SAMPLES*4-1:0] rate_magnitude,
  output logic rate_last,
  output logic [15:0] rate_lambda,
  output logic [15:0][7:0] rate_level_cost,
  output logic [15:0][7:0] rate_type_cost,

  // End of a column pass
  output logic written,
  output logic [ENTRY_W-1:0] written_entry
);

  quant_meta_t meta_in;
  quant_meta_t meta;
  logic valid;
  tag_t tag;
  logic [3:0] nonzero;
  logic bank;

  assign meta_in = quant_meta_t'(quant_meta);

  always_comb begin
    nonzero = '0;
    for (int k = 0; k < TILE_SAMPLES; k++) begin
      nonzero = nonzero + 4'(quant_magnitude[4*k +: 4] != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
    end else begin
      valid <= quant_valid && !(abort_valid && abort_tag == quant_tag);
    end
  end

  always_ff @(posedge clk) begin
    if (quant_valid) begin
      meta <= meta_in;
      tag <= quant_tag;
      coef_slot <= entry_slot[meta_in.entry];
      coef_beat <= 7'((8'(meta_in.line) << (cand_h_log2[quant_tag.seq] - 3'd2)) | 8'(meta_in.beat));
      coef_data <= quant_level;
      coef_nonzero <= nonzero;
      coef_first <= meta_in.line == 4'd0 && meta_in.beat == 3'd0;
      transpose_region <= entry_region[meta_in.entry];
      transpose_w_log2 <= cand_w_log2[quant_tag.seq];
      transpose_data <= quant_dequant;
      rate_magnitude <= quant_magnitude;
      rate_lambda <= cand_lambda[quant_tag.seq];
      bank <= cand_bank[quant_tag.seq];
    end
  end

  logic keep;

  assign keep = valid && !(abort_valid && abort_tag == tag);
  assign coef_write = keep;
  assign coef_last = meta.last;
  assign transpose_write = keep;
  assign transpose_column = meta.line;
  assign transpose_quad = meta.beat;
  assign rate_valid = keep;
  assign rate_tag = tag;
  assign rate_last = meta.last;
  assign rate_level_cost = level_cost[bank];
  assign rate_type_cost = type_cost[bank];

  always_ff @(posedge clk) begin
    if (rst) begin
      written <= 1'b0;
    end else begin
      written <= keep && meta.last;
    end
  end

  always_ff @(posedge clk) begin
    written_entry <= meta.entry;
  end

  assign clock_enable = quant_valid || valid || written;

endmodule
