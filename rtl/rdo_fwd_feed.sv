// Input of the forward engine. A job is one pair of lines: a row pair of the
// arriving candidate from the input's line-pair buffer, or a column pair of a
// column pass read from the row-result store. A job is granted whole, and the
// engine input is booked for its length. Column jobs go first, so a column pass
// is never held back by the next candidate's rows. Row beats are released by
// the input BUFFER_READ_LATENCY cycles after their grant, so both sources meet
// the engine input register in the same order as their grants. With one line
// unit every beat of a job goes to the engine twice, once for each line of the
// pair, and the job books the engine for twice its beats.
module rdo_fwd_feed
  import rdo_pkg::*;
  import rdo_datapath_pkg::*;
(
  input  logic clk,
  input  logic rst,
  output logic clock_enable,

  input  logic abort_valid,
  input  tag_t abort_tag,

  // Row jobs
  input  logic job_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  row_job_t job,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic job_grant,
  output logic rows_granted,
  output logic [SEQ_W-1:0] rows_granted_seq,
  input  logic row_beat_valid,
  input  row_job_t row_beat_job,
  input  logic row_beat_segment,
  input  logic [127:0] row_beat_data,

  // Column passes
  input  logic pass_valid,
  input  column_pass_t pass,
  output logic pass_accept,

  // Row-result store
  output logic read,
  output logic [SEQ_W-1:0] read_seq,
  output logic read_half,
  output logic [1:0] read_kind_slot,
  output logic [3:0] read_column,
  output logic [2:0] read_quad,
  output logic [2:0] read_w_log2,
  output logic [2:0] read_h_log2,
  output logic read_bypass,
  input  logic [127:0] read_data,

  // Last-tile bypass from the forward result unit, per row-store half
  input  logic [1:0][4*SAMPLE_W-1:0] held,
  input  logic [1:0] held_loaded,
  input  logic [1:0] held_fresh,
  input  logic [1:0][SEQ_W-1:0] held_seq,
  input  logic [1:0][1:0] held_kind_slot,

  // Engine
  output logic engine_valid,
  output line_cfg_t engine_cfg,
  output logic [TILE_SAMPLES*SAMPLE_W-1:0] engine_data,
  output logic [LINE_META_W-1:0] engine_meta
);

  // Column pass being granted
  logic active;
  column_pass_t current;
  logic [3:0] next_column;
  logic [3:0] last_column;
  logic current_killed;

  // Engine input booking
  localparam logic [2:0] SEGMENT_SHIFT = 3'(LINE_UNITS == 1);
  localparam logic LAST_SEGMENT = LINE_UNITS == 1;
  localparam int HOLD_W = 3 + int'(SEGMENT_SHIFT);

  logic [HOLD_W-1:0] hold;
  logic [HOLD_W-1:0] column_hold;
  logic [HOLD_W-1:0] row_hold;
  logic grant_column;
  logic grant_row;

  assign current_killed = abort_valid && abort_tag == current.tag;
  assign grant_column = hold == '0 && active && !current_killed;
  assign grant_row = hold == '0 && !grant_column && job_valid;
  assign job_grant = grant_row;

  // The grant of a candidate's last row job times the release of its column passes
  always_ff @(posedge clk) begin
    if (rst) begin
      rows_granted <= 1'b0;
    end else begin
      rows_granted <= grant_row && job.last;
    end
  end

  always_ff @(posedge clk) begin
    rows_granted_seq <= job.seq;
  end

  // Last row job granted in each row-store half. A 32x32 column pass of that
  // candidate and kind takes rows 2 and 3 of its first column's last beat from
  // the result unit's held tile, since at its release that tile is not yet in
  // the store. A half takes the next candidate's rows only after the last
  // column read of this one, so the held tile stays until then.
  logic [1:0] last_job_valid;
  logic [1:0][SEQ_W-1:0] last_job_seq;
  logic [1:0][1:0] last_job_kind_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_job_valid <= '0;
      last_job_seq <= '0;
      last_job_kind_slot <= '0;
    end else if (grant_row && job.last) begin
      last_job_valid[job.seq[0]] <= 1'b1;
      last_job_seq[job.seq[0]] <= job.seq;
      last_job_kind_slot[job.seq[0]] <= job.kind_slot;
    end
  end
  assign pass_accept = !active;
  assign row_hold = HOLD_W'((8'd1 << (job.w_log2 - 3'd2 + SEGMENT_SHIFT)) - 8'd1);

  // A column job's length is decoded when its pass is taken, so that an abort
  // only picks between the two lengths
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      hold <= '0;
    end else begin
      if (hold != '0) begin
        hold <= hold - 1'b1;
      end else if (grant_column) begin
        hold <= column_hold;
      end else if (job_valid) begin
        hold <= row_hold;
      end
      if (pass_valid && pass_accept) begin
        active <= 1'b1;
      end else if (current_killed || (grant_column && next_column == last_column)) begin
        active <= 1'b0;
      end
    end
  end

  // The offered pass is taken in every idle cycle, so the sequencer's valid
  // reaches only the active flop
  always_ff @(posedge clk) begin
    if (!active) begin
      current <= pass;
      column_hold <= HOLD_W'((8'd1 << (pass.h_log2 - 3'd2 + SEGMENT_SHIFT)) - 8'd1);
      next_column <= '0;
      last_column <= 4'((8'd1 << (pass.w_log2 - 3'd1)) - 8'd1);
    end else if (grant_column) begin
      next_column <= next_column + 4'd1;
    end
  end

  // Column job reads, one beat a cycle. The engine must see every beat of a
  // line it has started, and drops the rest itself once the line's tag is
  // aborted. So an abort stops a line whose first beat has not yet reached the
  // engine at once, but lets a started one run to its end without reads; the
  // second line of a pair is then not sent.
  localparam int DELAY = BUFFER_READ_LATENCY;

  logic streaming;
  logic stream_reads;
  column_pass_t stream;
  logic [3:0] stream_column;
  logic [2:0] stream_quad;
  logic stream_segment;
  logic [2:0] stream_end;
  logic stream_last;
  logic stream_hit;
  logic stream_started;
  logic stream_slot;
  logic stream_line_end;
  logic stream_bypass;
  logic current_bypass;
  logic current_half;

  assign current_half = current.tag.seq[0];
  assign current_bypass = tile_bypass(current.w_log2, current.h_log2) && last_job_valid[current_half]
                       && last_job_seq[current_half] == current.tag.seq
                       && last_job_kind_slot[current_half] == current.kind_slot;

  assign stream_hit = abort_valid && abort_tag == stream.tag;
  assign stream_started = 4'(stream_quad) > 4'(DELAY);
  assign stream_slot = streaming && !(stream_hit && !stream_started);
  assign stream_line_end = stream_quad == stream_end;
  assign read = streaming && stream_reads && !stream_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      streaming <= 1'b0;
      stream_reads <= 1'b0;
    end else if (grant_column) begin
      streaming <= 1'b1;
      stream_reads <= 1'b1;
    end else begin
      if ((stream_hit && !stream_started)
          || (stream_line_end && (stream_segment == LAST_SEGMENT || stream_hit || !stream_reads))) begin
        streaming <= 1'b0;
      end
      if (stream_hit) begin
        stream_reads <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_bypass <= 1'b0;
    end else if (grant_column) begin
      stream_bypass <= current_bypass && next_column == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_column) begin
      stream <= current;
      stream_column <= next_column;
      stream_quad <= '0;
      stream_segment <= 1'b0;
      stream_end <= 3'((8'd1 << (current.h_log2 - 3'd2)) - 8'd1);
      stream_last <= next_column == last_column;
    end else if (streaming && stream_line_end && stream_segment != LAST_SEGMENT) begin
      stream_quad <= '0;
      stream_segment <= 1'b1;
    end else if (streaming) begin
      stream_quad <= stream_quad + 3'd1;
    end
  end

  assign read_half = stream.tag.seq[0];
  assign read_seq = stream.tag.seq;
  assign read_kind_slot = stream.kind_slot;
  assign read_column = stream_column;
  assign read_quad = stream_quad;
  assign read_w_log2 = stream.w_log2;
  assign read_h_log2 = stream.h_log2;
  assign read_bypass = read && stream_bypass && stream_line_end;

  // Configuration and metadata of the beats in flight. A beat at stage d whose
  // line's first beat is still in the delay line is dropped with its line.
  logic [DELAY-1:0] delay_valid;
  logic [DELAY-1:0] delay_drop;
  logic [DELAY-1:0][1:0] delay_bypass;
  logic [2:0] delay_quad [DELAY];
  line_cfg_t delay_cfg [DELAY];
  line_meta_t delay_meta [DELAY];
  line_cfg_t read_cfg;
  line_meta_t read_meta;

  always_comb begin
    read_cfg.n_log2 = stream.h_log2;
    read_cfg.kind = stream.kind;
    read_cfg.pass = PASS_COLUMN;
    read_cfg.other_log2 = stream.w_log2;
    read_cfg.tag = stream.tag;
    read_cfg.segment = stream_segment;
    read_meta.pass = PASS_COLUMN;
    read_meta.last = stream_last;
    read_meta.seq = stream.tag.seq;
    read_meta.tx_type = stream.tag.tx_type;
    read_meta.kind_slot = stream.kind_slot;
    read_meta.line = stream_column;
    read_meta.entry = stream.entry;
    for (int d = 0; d < DELAY; d++) begin
      delay_drop[d] = abort_valid && abort_tag == delay_cfg[d].tag && 4'(delay_quad[d]) < 4'(DELAY - d);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= '0;
    end else begin
      delay_valid[0] <= stream_slot;
      for (int d = 1; d < DELAY; d++) begin
        delay_valid[d] <= delay_valid[d-1] && !delay_drop[d-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_bypass <= '0;
    end else begin
      delay_bypass <= {delay_bypass[DELAY-2:0], read_bypass && read_half, read_bypass && !read_half};
    end
  end

  always_ff @(posedge clk) begin
    delay_cfg[0] <= read_cfg;
    delay_meta[0] <= read_meta;
    delay_quad[0] <= stream_quad;
    for (int d = 1; d < DELAY; d++) begin
      delay_cfg[d] <= delay_cfg[d-1];
      delay_meta[d] <= delay_meta[d-1];
      delay_quad[d] <= delay_quad[d-1];
    end
  end

  // Row beat configuration
  line_cfg_t row_cfg;
  line_meta_t row_meta;

  always_comb begin
    row_cfg.n_log2 = row_beat_job.w_log2;
    row_cfg.kind = row_beat_job.kind;
    row_cfg.pass = PASS_ROW;
    row_cfg.other_log2 = row_beat_job.h_log2;
    row_cfg.tag.seq = row_beat_job.seq;
    row_cfg.tag.tx_type = 4'd0;
    row_cfg.segment = row_beat_segment;
    row_meta.pass = PASS_ROW;
    row_meta.last = row_beat_job.last;
    row_meta.seq = row_beat_job.seq;
    row_meta.tx_type = 4'd0;
    row_meta.kind_slot = row_beat_job.kind_slot;
    row_meta.line = row_beat_job.pair;
    row_meta.entry = '0;
  end

  // Rows 2 and 3 of columns 0 and 1: the held tile of either half, or the
  // buffer's where the beat takes none. The selects are one-hot delay-line flops, so the patched samples
  // pass a single AND-OR on their way from the read-data register.
  logic [4*SAMPLE_W-1:0] held_select;
  logic patched;

  assign patched = |delay_bypass[DELAY-1];

  always_comb begin
    held_select = {read_data[7*SAMPLE_W +: SAMPLE_W], read_data[3*SAMPLE_W +: SAMPLE_W],
                   read_data[6*SAMPLE_W +: SAMPLE_W], read_data[2*SAMPLE_W +: SAMPLE_W]}
                & {4*SAMPLE_W{!patched}}
                | held[0] & {4*SAMPLE_W{delay_bypass[DELAY-1][0]}}
                | held[1] & {4*SAMPLE_W{delay_bypass[DELAY-1][1]}};
  end

  // Engine input register
  logic column_arrives;
  logic input_valid;
  line_meta_t input_meta;

  assign column_arrives = delay_valid[DELAY-1] && !delay_drop[DELAY-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= column_arrives || row_beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (delay_valid[DELAY-1]) begin
      engine_cfg <= delay_cfg[DELAY-1];
      input_meta <= delay_meta[DELAY-1];
      engine_data <= patch_column(read_data, held_select);
    end else if (row_beat_valid) begin
      engine_cfg <= row_cfg;
      input_meta <= row_meta;
      engine_data <= row_beat_data;
    end
  end

  assign engine_valid = input_valid;
  assign engine_meta = input_meta;

  // A beat that takes the held tile finds there the tile of its own candidate
  // and kind, loaded after the grant of that candidate's last row job
  line_meta_t bypass_meta;
  logic bypass_half;

  assign bypass_meta = delay_meta[DELAY-1];
  assign bypass_half = bypass_meta.seq[0];

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   delay_valid[DELAY-1] && patched
                   |-> delay_bypass[DELAY-1][bypass_half] && (held_fresh[bypass_half] || held_loaded[bypass_half]) && held_seq[bypass_half] == bypass_meta.seq
                       && held_kind_slot[bypass_half] == bypass_meta.kind_slot)
    else $error("forward feed: bypassed beat without its held tile");

  assign clock_enable = active || pass_valid || streaming || (|delay_valid)
                     || input_valid || job_valid || row_beat_valid || hold != '0 || rows_granted;

  // The checks start with the first reset, not from a random start state
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_applied <= 1'b1;
    end
  end

  // The sources never meet at the engine input
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_applied) !(column_arrives && row_beat_valid))
    else $error("row and column beats collide at the forward engine input");

endmodule
