// Output of the inverse engine: row results go to the type's inverse
// transpose region, and each reconstructed column tile waits for the residual
// tile read at its position, so that both reach the SSE together.
module rdo_inv_result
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
  input  logic [(1<<SEQ_W)-1:0] cand_map,
  input  logic [ENTRIES-1:0][2:0] entry_region,
  input  logic [ENTRIES-1:0] entry_first,

  // Engine
  input  logic engine_valid,
  input  logic [TILE_SAMPLES*ENGINE_OUT_W-1:0] engine_data,
  input  logic [2:0] engine_beat,
  input  logic [LINE_META_W-1:0] engine_meta,

  // Inverse transpose
  output logic transpose_write,
  output tag_t transpose_tag,
  output logic [2:0] transpose_region,
  output logic [3:0] transpose_pair,
  output logic [2:0] transpose_quad,
  output logic [2:0] transpose_w_log2,
  output logic [127:0] transpose_data,
  output logic written,
  output logic [ENTRY_W-1:0] written_entry,

  // Last-tile bypass to the inverse feed
  output logic [4*SAMPLE_W-1:0] held,
  output logic held_valid,
  output tag_t held_tag,
  output logic [ENTRY_W-1:0] held_entry,

  // Residual buffer
  output logic res_read,
  output logic [SEQ_W-1:0] res_read_seq,
  output logic [ENTRY_W-1:0] res_read_entry,
  output logic res_read_map,
  output logic [3:0] res_read_column,
  output logic [2:0] res_read_quad,
  output logic [2:0] res_read_w_log2,
  input  logic [127:0] res_read_data,

  // SSE
  output logic sse_valid,
  output tag_t sse_tag,
  output logic sse_start,
  output logic [TILE_SAMPLES*SAMPLE_W-1:0] sse_recon,
  output logic [TILE_SAMPLES*SAMPLE_W-1:0] sse_residual,
  output logic sse_last
);

  line_meta_t meta_in;
  /* verilator lint_off UNUSEDSIGNAL */
  line_meta_t meta;
  /* verilator lint_on UNUSEDSIGNAL */
  logic valid;
  logic [TILE_SAMPLES*SAMPLE_W-1:0] data;
  logic [2:0] beat;
  logic beat_ends_line;
  logic [2:0] w_log2;
  logic [2:0] h_log2;
  tag_t tag;
  logic sse_start_next;

  logic [TILE_SAMPLES*SAMPLE_W-1:0] engine_data_samples;

  assign meta_in = line_meta_t'(engine_meta);

  for (genvar k = 0; k < TILE_SAMPLES; k++) begin : g_sample
    assign engine_data_samples[SAMPLE_W*k +: SAMPLE_W] = engine_data[ENGINE_OUT_W*k +: SAMPLE_W];
  end
  assign tag = {meta.seq, meta.tx_type};

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
    end else begin
      valid <= engine_valid && !(abort_valid && abort_tag == {meta_in.seq, meta_in.tx_type});
    end
  end

  always_ff @(posedge clk) begin
    if (engine_valid) begin
      meta <= meta_in;
      beat <= engine_beat;
      beat_ends_line <= engine_beat == 3'((8'd1 << (cand_w_log2[meta_in.seq] - 3'd2)) - 8'd1);
      w_log2 <= cand_w_log2[meta_in.seq];
      h_log2 <= cand_h_log2[meta_in.seq];
      transpose_region <= entry_region[meta_in.entry];
      res_read_map <= cand_map[meta_in.seq];
      sse_start_next <= entry_first[meta_in.entry] && meta_in.line == 4'd0 && engine_beat == 3'd0;
      data <= engine_data_samples;
    end
  end

  logic keep;

  assign keep = valid && !(abort_valid && abort_tag == tag);

  // Columns 0 and 1 of the last row pair's first tile, loaded with the data
  // register for the inverse feed. The owner flops feed the feed's check alone.
  logic hold;

  assign hold = engine_valid && meta_in.pass == PASS_ROW && meta_in.last && engine_beat == 3'd0;

  always_ff @(posedge clk) begin
    if (hold) begin
      held <= held_samples(engine_data_samples);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      held_tag <= '0;
      held_entry <= '0;
    end else if (hold) begin
      held_valid <= 1'b1;
      held_tag <= {meta_in.seq, meta_in.tx_type};
      held_entry <= meta_in.entry;
    end
  end

  // Row tiles
  assign transpose_write = keep && meta.pass == PASS_ROW;
  assign transpose_pair = meta.line;
  assign transpose_tag = tag;
  assign transpose_quad = beat;
  assign transpose_w_log2 = w_log2;
  assign transpose_data = data;

  always_ff @(posedge clk) begin
    if (rst) begin
      written <= 1'b0;
    end else begin
      written <= transpose_write && meta.last && beat_ends_line;
    end
  end

  always_ff @(posedge clk) begin
    written_entry <= meta.entry;
  end

  // Column tiles
  assign res_read = keep && meta.pass == PASS_COLUMN;
  assign res_read_seq = meta.seq;
  assign res_read_entry = meta.entry;
  assign res_read_column = meta.line;
  assign res_read_quad = beat;
  assign res_read_w_log2 = w_log2;

  localparam int DELAY = BUFFER_READ_LATENCY;

  logic [DELAY-1:0] delay_valid;
  tag_t delay_tag [DELAY];
  logic [DELAY-1:0] delay_start;
  logic [DELAY-1:0] delay_last;
  logic [TILE_SAMPLES*SAMPLE_W-1:0] delay_data [DELAY];

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= '0;
    end else begin
      delay_valid[0] <= res_read;
      for (int d = 1; d < DELAY; d++) begin
        delay_valid[d] <= delay_valid[d-1] && !(abort_valid && abort_tag == delay_tag[d-1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_tag[0] <= tag;
    delay_start[0] <= sse_start_next;
    delay_last[0] <= meta.last && beat == 3'((8'd1 << (h_log2 - 3'd2)) - 8'd1);
    delay_data[0] <= data;
    for (int d = 1; d < DELAY; d++) begin
      delay_tag[d] <= delay_tag[d-1];
      delay_start[d] <= delay_start[d-1];
      delay_last[d] <= delay_last[d-1];
      delay_data[d] <= delay_data[d-1];
    end
  end

  assign sse_valid = delay_valid[DELAY-1] && !(abort_valid && abort_tag == delay_tag[DELAY-1]);
  assign sse_tag = delay_tag[DELAY-1];
  assign sse_start = delay_start[DELAY-1];
  assign sse_last = delay_last[DELAY-1];
  assign sse_recon = delay_data[DELAY-1];
  assign sse_residual = res_read_data;

  assign clock_enable = engine_valid || valid || written || (|delay_valid);

endmodule
