// Output of the forward engine: row results go to the row-result store and
// coefficients of a column pass to the quantizer, with the candidate's size
// and qindex looked up by sequence number.
module rdo_fwd_result
  import rdo_pkg::*;
  import rdo_datapath_pkg::*;
(
  input  logic clk,
  input  logic rst,
  output logic clock_enable,

  input  logic abort_valid,
  input  tag_t abort_tag,

  // Candidates by sequence number
  input  logic [(1<<SEQ_W)-1:0][2:0] cand_w_log2,
  input  logic [(1<<SEQ_W)-1:0][2:0] cand_h_log2,
  input  logic [(1<<SEQ_W)-1:0][7:0] cand_qindex,

  // Engine
  input  logic engine_valid,
  input  logic [TILE_SAMPLES*ENGINE_OUT_W-1:0] engine_data,
  input  logic [2:0] engine_beat,
  input  logic [LINE_META_W-1:0] engine_meta,

  // Row-result store
  output logic write,
  output logic write_half,
  output logic [SEQ_W-1:0] write_seq,
  output logic [1:0] write_kind_slot,
  output logic [3:0] write_pair,
  output logic [2:0] write_quad,
  output logic [2:0] write_w_log2,
  output logic [2:0] write_h_log2,
  output logic [127:0] write_data,
  output logic rows_done,
  output logic [SEQ_W-1:0] rows_done_seq,

  // Last-tile bypass to the forward feed, one tile per row-store half
  output logic [1:0][4*SAMPLE_W-1:0] held,
  output logic [1:0] held_loaded,
  output logic [1:0][SEQ_W-1:0] held_seq,
  output logic [1:0][1:0] held_kind_slot,

  // Quantizer
  output logic quant_valid,
  output logic [TILE_SAMPLES*ENGINE_OUT_W-1:0] quant_coef,
  output logic [TILE_SAMPLES-1:0] quant_dc,
  output logic [7:0] quant_qindex,
  output logic quant_dq_shift,
  output tag_t quant_tag,
  output logic [QUANT_META_W-1:0] quant_meta
);

  line_meta_t meta_in;
  line_meta_t meta;
  logic valid;
  logic [TILE_SAMPLES*ENGINE_OUT_W-1:0] data;
  logic [2:0] beat;
  logic [2:0] w_log2;
  logic [2:0] h_log2;
  logic [7:0] qindex;

  assign meta_in = line_meta_t'(engine_meta);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
    end else begin
      valid <= engine_valid && !(meta_in.pass == PASS_COLUMN && abort_valid
                                 && abort_tag == {meta_in.seq, meta_in.tx_type});
    end
  end

  always_ff @(posedge clk) begin
    if (engine_valid) begin
      meta <= meta_in;
      data <= engine_data;
      beat <= engine_beat;
      w_log2 <= cand_w_log2[meta_in.seq];
      h_log2 <= cand_h_log2[meta_in.seq];
      qindex <= cand_qindex[meta_in.seq];
    end
  end

  // Row tiles
  logic row_end;

  assign row_end = beat == 3'((8'd1 << (w_log2 - 3'd2)) - 8'd1);
  assign write = valid && meta.pass == PASS_ROW;
  assign write_half = meta.seq[0];
  assign write_seq = meta.seq;
  assign write_kind_slot = meta.kind_slot;
  assign write_pair = meta.line;
  assign write_quad = beat;
  assign write_w_log2 = w_log2;
  assign write_h_log2 = h_log2;

  for (genvar k = 0; k < TILE_SAMPLES; k++) begin : g_sample
    assign write_data[SAMPLE_W*k +: SAMPLE_W] = data[ENGINE_OUT_W*k +: SAMPLE_W];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rows_done <= 1'b0;
    end else begin
      rows_done <= write && meta.last && row_end;
    end
  end

  always_ff @(posedge clk) begin
    rows_done_seq <= meta.seq;
  end

  // Columns 0 and 1 of the first tile of a candidate's last row job, loaded
  // with the data register for the forward feed. The owner flops feed the
  // feed's check alone.
  logic hold;
  logic [TILE_SAMPLES*SAMPLE_W-1:0] engine_samples;

  assign hold = engine_valid && meta_in.pass == PASS_ROW && meta_in.last && engine_beat == 3'd0;

  for (genvar k = 0; k < TILE_SAMPLES; k++) begin : g_engine_sample
    assign engine_samples[SAMPLE_W*k +: SAMPLE_W] = engine_data[ENGINE_OUT_W*k +: SAMPLE_W];
  end

  always_ff @(posedge clk) begin
    if (hold) begin
      held[meta_in.seq[0]] <= held_samples(engine_samples);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_loaded <= '0;
      held_seq <= '0;
      held_kind_slot <= '0;
    end else begin
      held_loaded <= hold ? 2'(1 << meta_in.seq[0]) : 2'b00;
      if (hold) begin
        held_seq[meta_in.seq[0]] <= meta_in.seq;
        held_kind_slot[meta_in.seq[0]] <= meta_in.kind_slot;
      end
    end
  end

  // Column tiles
  quant_meta_t next_meta;

  always_comb begin
    next_meta.last = meta.last && beat == 3'((8'd1 << (h_log2 - 3'd2)) - 8'd1);
    next_meta.entry = meta.entry;
    next_meta.line = meta.line;
    next_meta.beat = beat;
  end

  assign quant_valid = valid && meta.pass == PASS_COLUMN;
  assign quant_coef = data;
  assign quant_dc = {{(TILE_SAMPLES-1){1'b0}}, meta.line == 4'd0 && beat == 3'd0};
  assign quant_qindex = qindex;
  assign quant_dq_shift = 4'(w_log2) + 4'(h_log2) >= 4'd9;
  assign quant_tag = {meta.seq, meta.tx_type};
  assign quant_meta = next_meta;

  assign clock_enable = engine_valid || valid || rows_done;

endmodule
