// Input of the inverse engine: the sequencer's row and column passes, one
// beat a cycle and back to back. A row pass reads row tiles from the forward
// transpose, a column pass column tiles from the inverse transpose. Both
// buffers have the same read latency, so the beats reach the engine input
// register in the order of their reads. With one line unit each line pair is
// read twice, once for each of its lines.
module rdo_inv_feed
  import rdo_pkg::*;
  import rdo_datapath_pkg::*;
(
  input  logic clk,
  input  logic rst,
  output logic clock_enable,

  input  logic abort_valid,
  input  tag_t abort_tag,

  input  logic pass_valid,
  input  inverse_pass_t pass,
  output logic pass_accept,
  output logic pass_done,
  output pass_t pass_done_kind,
  output logic [ENTRY_W-1:0] pass_done_entry,

  // Forward transpose, row tiles
  output logic row_read,
  // Inverse transpose, column tiles
  output logic column_read,
  output logic [2:0] read_region,
  output tag_t read_tag,
  output logic [3:0] read_line,
  output logic [2:0] read_quad,
  output logic [2:0] read_w_log2,
  output logic column_bypass,
  input  logic [127:0] row_data,
  input  logic [127:0] column_data,

  // Last-tile bypass from the inverse result unit
  input  logic [4*SAMPLE_W-1:0] held,
  input  logic held_valid,
  input  tag_t held_tag,
  input  logic [ENTRY_W-1:0] held_entry,

  // Engine
  output logic engine_valid,
  output line_cfg_t engine_cfg,
  output logic [TILE_SAMPLES*SAMPLE_W-1:0] engine_data,
  output logic [LINE_META_W-1:0] engine_meta
);

  // A pass is read one beat a cycle. The engine must see every beat of a line
  // it has started, and drops the rest itself once the line's tag is aborted.
  // So an abort ends the pass at once if the current line's first beat has not
  // yet reached the engine, and otherwise after that line, without reads.
  localparam int DELAY = BUFFER_READ_LATENCY;
  localparam logic LAST_SEGMENT = LINE_UNITS == 1;

  logic active;
  logic reads;
  inverse_pass_t current;
  logic [3:0] line;
  logic [3:0] line_end;
  logic segment;
  logic [2:0] quad;
  logic [2:0] quad_end;
  logic hit;
  logic started;
  logic stop;
  logic finishing;
  logic pair_end;

  assign hit = abort_valid && abort_tag == current.tag;
  assign started = 4'(quad) > 4'(DELAY);
  assign stop = active && hit && !started;
  assign pair_end = quad == quad_end && segment == LAST_SEGMENT;
  assign finishing = active && !stop && quad == quad_end && ((segment == LAST_SEGMENT && line == line_end) || hit || !reads);

  // The next pass is taken at the natural end of this one, and after an abort
  // only once the pass has stopped, which keeps the abort off this path
  assign pass_accept = !active || (pair_end && line == line_end && reads);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      reads <= 1'b0;
    end else if (pass_valid && pass_accept) begin
      active <= 1'b1;
      reads <= 1'b1;
    end else begin
      if (finishing || stop) begin
        active <= 1'b0;
      end
      if (hit) begin
        reads <= 1'b0;
      end
    end
  end

  // Last line pair of a pass and last beat of a line, from a side's log2
  function automatic logic [3:0] last_pair(input logic [2:0] side_log2);
    case (side_log2)
      3'd2: return 4'd1;
      3'd3: return 4'd3;
      3'd4: return 4'd7;
      default: return 4'd15;
    endcase
  endfunction

  function automatic logic [2:0] last_quad(input logic [2:0] side_log2);
    case (side_log2)
      3'd2: return 3'd0;
      3'd3: return 3'd1;
      3'd4: return 3'd3;
      default: return 3'd7;
    endcase
  endfunction

  // The offered pass is loaded whenever one could be taken, so the
  // sequencer's valid reaches only the active and reads flops. A pass that is
  // still running only loads at its last beat, which leaves it as it ends.
  always_ff @(posedge clk) begin
    if (pass_accept) begin
      current <= pass;
      line <= '0;
      segment <= 1'b0;
      quad <= '0;
      line_end <= pass.pass == PASS_ROW ? last_pair(pass.h_log2) : last_pair(pass.w_log2);
      quad_end <= pass.pass == PASS_ROW ? last_quad(pass.w_log2) : last_quad(pass.h_log2);
    end else if (active) begin
      if (pair_end) begin
        quad <= '0;
        segment <= 1'b0;
        line <= line + 4'd1;
      end else if (quad == quad_end) begin
        quad <= '0;
        segment <= 1'b1;
      end else begin
        quad <= quad + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_done <= 1'b0;
    end else begin
      pass_done <= finishing || stop;
    end
  end

  always_ff @(posedge clk) begin
    pass_done_kind <= current.pass;
    pass_done_entry <= current.entry;
  end

  // Row pass run last. A 32x32 column pass that follows its own row pass with
  // no other row pass between takes rows 2 and 3 of its first column's last
  // beat from the result unit's held tile, since at its release that tile is
  // not yet in the buffer; the banks holding them are then not read. Any
  // other column pass finds its rows written a whole row pass earlier.
  logic last_row_valid;
  tag_t last_row_tag;
  logic [ENTRY_W-1:0] last_row_entry;
  logic bypass_pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_row_valid <= 1'b0;
      last_row_tag <= '0;
      last_row_entry <= '0;
    end else if (active && current.pass == PASS_ROW) begin
      last_row_valid <= 1'b1;
      last_row_tag <= current.tag;
      last_row_entry <= current.entry;
    end
  end

  assign bypass_pass = current.pass == PASS_COLUMN && tile_bypass(current.w_log2, current.h_log2)
                    && last_row_valid && last_row_tag == current.tag && last_row_entry == current.entry;

  // Reads
  logic slot;
  logic issue;

  assign slot = active && !stop;
  assign issue = slot && reads && !hit;
  assign row_read = issue && current.pass == PASS_ROW;
  assign column_read = issue && current.pass == PASS_COLUMN;
  assign column_bypass = column_read && bypass_pass && line == 4'd0 && quad == quad_end;
  assign read_region = current.region;
  assign read_tag = current.tag;
  assign read_line = line;
  assign read_quad = quad;
  assign read_w_log2 = current.w_log2;

  // Configuration and metadata of the beats in flight. A beat at stage d whose
  // line's first beat is still in the delay line is dropped with its line.
  logic [DELAY-1:0] delay_valid;
  logic [DELAY-1:0] delay_drop;
  logic [DELAY-1:0] delay_bypass;
  logic [2:0] delay_quad [DELAY];
  line_cfg_t delay_cfg [DELAY];
  line_meta_t delay_meta [DELAY];
  line_cfg_t read_cfg;
  line_meta_t read_meta;

  always_comb begin
    read_cfg.kind = current.kind;
    read_cfg.pass = current.pass;
    read_cfg.tag = current.tag;
    read_cfg.segment = segment;
    if (current.pass == PASS_ROW) begin
      read_cfg.n_log2 = current.w_log2;
      read_cfg.other_log2 = current.h_log2;
    end else begin
      read_cfg.n_log2 = current.h_log2;
      read_cfg.other_log2 = current.w_log2;
    end
    read_meta.pass = current.pass;
    read_meta.last = line == line_end;
    read_meta.seq = current.tag.seq;
    read_meta.tx_type = current.tag.tx_type;
    read_meta.kind_slot = '0;
    read_meta.line = line;
    read_meta.entry = current.entry;
    for (int d = 0; d < DELAY; d++) begin
      delay_drop[d] = abort_valid && abort_tag == delay_cfg[d].tag && 4'(delay_quad[d]) < 4'(DELAY - d);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= '0;
    end else begin
      delay_valid[0] <= slot;
      for (int d = 1; d < DELAY; d++) begin
        delay_valid[d] <= delay_valid[d-1] && !delay_drop[d-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    delay_cfg[0] <= read_cfg;
    delay_meta[0] <= read_meta;
    delay_quad[0] <= quad;
    for (int d = 1; d < DELAY; d++) begin
      delay_cfg[d] <= delay_cfg[d-1];
      delay_meta[d] <= delay_meta[d-1];
      delay_quad[d] <= delay_quad[d-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_bypass <= '0;
    end else begin
      delay_bypass <= {delay_bypass[DELAY-2:0], column_bypass};
    end
  end

  // Rows 2 and 3 of columns 0 and 1 of a column tile, or the same samples of
  // a row tile, come from one of three sources. The selects are delay-line
  // flops, so those samples pass a single AND-OR on their way from the
  // read-data registers.
  logic row_beat;
  logic patched;
  logic [4*SAMPLE_W-1:0] held_select;

  assign row_beat = delay_cfg[DELAY-1].pass == PASS_ROW;
  assign patched = delay_bypass[DELAY-1];

  always_comb begin
    held_select = {row_data[7*SAMPLE_W +: SAMPLE_W], row_data[3*SAMPLE_W +: SAMPLE_W],
                   row_data[6*SAMPLE_W +: SAMPLE_W], row_data[2*SAMPLE_W +: SAMPLE_W]}
                & {4*SAMPLE_W{row_beat}}
                | {column_data[7*SAMPLE_W +: SAMPLE_W], column_data[3*SAMPLE_W +: SAMPLE_W],
                   column_data[6*SAMPLE_W +: SAMPLE_W], column_data[2*SAMPLE_W +: SAMPLE_W]}
                & {4*SAMPLE_W{!row_beat && !patched}}
                | held & {4*SAMPLE_W{patched}};
  end

  // Engine input register
  logic arrives;
  logic input_valid;
  line_meta_t input_meta;

  assign arrives = delay_valid[DELAY-1] && !delay_drop[DELAY-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= arrives;
    end
  end

  always_ff @(posedge clk) begin
    if (delay_valid[DELAY-1]) begin
      engine_cfg <= delay_cfg[DELAY-1];
      input_meta <= delay_meta[DELAY-1];
      engine_data <= patch_column(row_beat ? row_data : column_data, held_select);
    end
  end

  // A beat that takes the held tile finds there the tile of its own pass
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
                   delay_valid[DELAY-1] && patched
                   |-> held_valid && held_tag == delay_cfg[DELAY-1].tag && held_entry == delay_meta[DELAY-1].entry)
    else $error("inverse feed: bypassed beat without its held tile");

  assign engine_valid = input_valid;
  assign engine_meta = input_meta;

  assign clock_enable = active || pass_valid || pass_done || (|delay_valid) || input_valid;

endmodule
