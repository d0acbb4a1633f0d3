// Transform engine: LINE_UNITS line units take one beat a cycle, four consecutive samples
// of a line each. A line of N samples takes N/4 beats in and, LATENCY cycles after its
// first beat, N/4 beats out in natural order. The beats of a line come in consecutive
// cycles; lines may follow each other directly, in any mix of lengths and kinds.
// With one line unit the two lines of a tile beat come one after the other (segment 0,
// then segment 1), and the engine holds the first line's output beats until the
// matching beats of the second leave, so every output beat is a whole tile again.
module rdo_engine #(
  parameter bit INVERSE = 1'b0,
  parameter int META_W = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic in_valid,
  input  rdo_pkg::line_cfg_t in_cfg,
  input  logic [rdo_pkg::TILE_SAMPLES*rdo_pkg::SAMPLE_W-1:0] in_data,
  input  logic [META_W-1:0] in_meta,
  output logic in_ready,
  output logic out_valid,
  output logic [rdo_pkg::TILE_SAMPLES*rdo_pkg::ENGINE_OUT_W-1:0] out_data,
  output logic [2:0] out_beat,
  output logic [META_W-1:0] out_meta,
  input  logic abort_valid,
  input  rdo_pkg::tag_t abort_tag
);
  import rdo_pkg::*;
  import rdo_txfm_pkg::*;

  // Cycle, after a beat enters, at which each part handles it
  function automatic int boundary_time(input int boundary);
    return engine_boundary(INVERSE, boundary);
  endfunction

  function automatic int stage_read(input int stage);
    return boundary_time(stage) + stage_offset(INVERSE, stage);
  endfunction

  localparam int WINDOW_LATENCY = INVERSE ? 3 : 1;
  localparam int GATHER_READ = WINDOW_LATENCY + INPUT_OFFSET;
  localparam int LAST = boundary_time(STAGES);
  localparam int SCATTER_READ = LAST + output_offset(INVERSE);
  localparam int LATENCY = engine_latency(INVERSE);

  // A beat's configuration as it travels with its data
  typedef struct packed {
    logic valid;
    logic [3:0] config_index;
    logic [2:0] slot;
    logic segment;
    pass_t pass;
    logic [2:0] n_log2;
    logic [2:0] other_log2;
    tag_t tag;
    logic [META_W-1:0] meta;
  } token_t;

  // Beat position within the line, and lines partly taken when their tag is aborted
  logic [2:0] beat_count;
  logic [2:0] line_beats;
  tag_t line_tag;
  logic drop_line;
  logic first_beat;
  logic last_beat;
  tag_t beat_tag;
  logic beat_aborted;

  assign line_beats = 3'((1 << (in_cfg.n_log2 - 3'd2)) - 1);
  assign first_beat = beat_count == 3'd0;
  assign last_beat = beat_count == line_beats;
  assign beat_tag = first_beat ? in_cfg.tag : line_tag;
  assign beat_aborted = (abort_valid && abort_tag == beat_tag) || (drop_line && !first_beat);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= 3'd0;
      drop_line <= 1'b0;
    end else if (in_valid) begin
      beat_count <= last_beat ? 3'd0 : beat_count + 3'd1;
      drop_line <= !last_beat && beat_aborted;
    end else if (abort_valid && abort_tag == line_tag && !first_beat) begin
      drop_line <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && first_beat) begin
      line_tag <= in_cfg.tag;
    end
  end

  assign in_ready = !rst;

  // Token pipeline; an abort clears every token of its tag
  token_t token [LATENCY+1];

  always_comb begin
    token[0].valid = in_valid && !beat_aborted;
    token[0].config_index = 4'(line_config(in_cfg.kind, int'(in_cfg.n_log2)));
    token[0].slot = beat_count;
    token[0].segment = LINE_UNITS == 1 ? in_cfg.segment : 1'b0;
    token[0].pass = in_cfg.pass;
    token[0].n_log2 = in_cfg.n_log2;
    token[0].other_log2 = in_cfg.other_log2;
    token[0].tag = in_cfg.tag;
    token[0].meta = in_meta;
  end

  for (genvar d = 1; d <= LATENCY; d++) begin : g_token
    always_ff @(posedge clk) begin
      token[d] <= token[d-1];
      if (rst) begin
        token[d].valid <= 1'b0;
      end else if (abort_valid && abort_tag == token[d-1].tag) begin
        token[d].valid <= 1'b0;
      end
    end
  end

  // Stage code of a line slot
  function automatic logic [LINE_CODES-1:0][4:0] code_table();
    logic [LINE_CODES-1:0][4:0] t;
    for (int code = 0; code < LINE_CODES; code++) begin
      t[code] = slot_code(code >> 3, code & 7);
    end
    return t;
  endfunction

  localparam logic [LINE_CODES-1:0][4:0] STAGE_CODE = code_table();

  logic [LATENCY:0][6:0] line_code;

  for (genvar d = 0; d <= LATENCY; d++) begin : g_code
    assign line_code[d] = {token[d].config_index, token[d].slot};
  end

  // Controls, looked up a cycle before each part reads its data
  localparam gather_table_t GATHER_TABLE = gather_table(INVERSE);
  localparam scatter_table_t SCATTER_TABLE = scatter_table(INVERSE);

  gather_ctrl_t gather_ctrl;
  gather_select_t gather_sel;
  scatter_ctrl_t scatter_ctrl;
  scatter_select_t scatter_sel;
  add_ctrl_t [STAGES-1:0] add_ctrl;
  add_select_t [STAGES-1:0] add_sel;
  rot_ctrl_t [STAGES-1:0] rot_ctrl;
  rot2_ctrl_t [STAGES-1:0] rot2_ctrl;
  c32_ctrl_t [STAGES-1:0] c32_ctrl;
  pair_ctrl_t [STAGES-1:0][1:0] pair_constants;

  // The windows' selects are one-hot, decoded here once for every line unit
  always_ff @(posedge clk) begin
    gather_ctrl <= GATHER_TABLE[line_code[GATHER_READ-1]];
    gather_sel <= gather_select(GATHER_TABLE[line_code[GATHER_READ-1]]);
    scatter_ctrl <= SCATTER_TABLE[line_code[SCATTER_READ-1]];
    scatter_sel <= scatter_select(SCATTER_TABLE[line_code[SCATTER_READ-1]]);
  end

  // Pair units take their sources in the read cycle and their constants a cycle later
  function automatic pair_ctrl_t sources_only(input pair_ctrl_t c);
    pair_ctrl_t s;
    s = '0;
    s.x = c.x;
    s.y = c.y;
    return s;
  endfunction

  function automatic pair_ctrl_t constants_only(input pair_ctrl_t c);
    pair_ctrl_t s;
    s = c;
    s.x = '0;
    s.y = '0;
    return s;
  endfunction

  for (genvar k = 0; k < STAGES; k++) begin : g_ctrl
    localparam stage_kind_t KIND = stage_kind(INVERSE, k);
    logic [4:0] code;
    assign code = STAGE_CODE[line_code[stage_read(k)-1]];
    if (KIND == STAGE_ADD) begin : g_add
      localparam add_table_t TABLE = add_table(INVERSE, k);
      always_ff @(posedge clk) begin
        add_ctrl[k] <= TABLE[code];
        for (int l = 0; l < 4; l++) begin
          add_ctrl[k][l].a <= '0;
          add_ctrl[k][l].b <= '0;
        end
        add_sel[k] <= add_select(TABLE[code]);
      end
    end else begin : g_add_none
      assign add_ctrl[k] = '0;
      assign add_sel[k] = '0;
    end
    if (KIND == STAGE_ROT) begin : g_rot
      localparam rot_table_t TABLE = rot_table(INVERSE, k);
      logic [4:0] next_code;
      assign next_code = STAGE_CODE[line_code[stage_read(k)]];
      always_ff @(posedge clk) begin
        rot_ctrl[k] <= TABLE[code];
        rot_ctrl[k].pair <= sources_only(TABLE[code].pair);
        pair_constants[k][0] <= constants_only(TABLE[next_code].pair);
      end
      assign pair_constants[k][1] = '0;
    end else begin : g_rot_none
      assign rot_ctrl[k] = '0;
    end
    if (KIND == STAGE_ROT2) begin : g_rot2
      localparam rot2_table_t TABLE = rot2_table(INVERSE, k);
      logic [4:0] next_code;
      assign next_code = STAGE_CODE[line_code[stage_read(k)]];
      always_ff @(posedge clk) begin
        rot2_ctrl[k] <= TABLE[code];
        rot2_ctrl[k].pair0 <= sources_only(TABLE[code].pair0);
        rot2_ctrl[k].pair1 <= sources_only(TABLE[code].pair1);
        pair_constants[k][0] <= constants_only(TABLE[next_code].pair0);
        pair_constants[k][1] <= constants_only(TABLE[next_code].pair1);
      end
    end else begin : g_rot2_none
      assign rot2_ctrl[k] = '0;
    end
    if (KIND != STAGE_ROT && KIND != STAGE_ROT2) begin : g_pair_none
      assign pair_constants[k] = '0;
    end
    if (KIND == STAGE_C32) begin : g_c32
      localparam c32_table_t TABLE = c32_table(INVERSE, k);
      always_ff @(posedge clk) begin
        c32_ctrl[k] <= TABLE[code];
      end
    end else begin : g_c32_none
      assign c32_ctrl[k] = '0;
    end
  end

  // Pass shifts, scaling and clamps, registered a cycle before use
  function automatic logic [3:0] round_bit(input logic [2:0] shift);
    return (shift == 3'd0) ? 4'd0 : 4'(1 << (shift - 3'd1));
  endfunction

  logic in_rect;
  logic row_shift;
  logic [2:0] post_shift;
  logic [3:0] post_round;
  logic post_rect;
  logic [2:0] out_shift;
  logic [3:0] out_round;
  logic out_row;
  logic [2:0] forward_shift;
  logic [2:0] inverse_shift;

  assign forward_shift = token[SCATTER_READ-1].pass == PASS_ROW
                         ? forward_row_shift(token[SCATTER_READ-1].n_log2, token[SCATTER_READ-1].other_log2) : 3'd0;
  assign inverse_shift = token[LATENCY-2].pass == PASS_ROW
                         ? 3'(inverse_row_shift(token[LATENCY-2].n_log2, token[LATENCY-2].other_log2)) : 3'd4;

  always_ff @(posedge clk) begin
    in_rect <= INVERSE && token[0].pass == PASS_ROW && rectangular(token[0].n_log2, token[0].other_log2);
    row_shift <= !INVERSE && token[GATHER_READ].pass == PASS_ROW;
    post_shift <= forward_shift;
    post_round <= round_bit(forward_shift);
    post_rect <= token[SCATTER_READ].pass == PASS_ROW
                 && rectangular(token[SCATTER_READ].n_log2, token[SCATTER_READ].other_log2);
    out_row <= token[LATENCY-2].pass == PASS_ROW;
    out_shift <= inverse_shift;
    out_round <= round_bit(inverse_shift);
  end

  // Line units; a single unit takes the beat's segment of the tile
  logic [LINE_UNITS-1:0][3:0][ENGINE_OUT_W-1:0] samples;

  for (genvar j = 0; j < LINE_UNITS; j++) begin : g_unit
    logic [3:0][SAMPLE_W-1:0] unit_in;
    if (LINE_UNITS == 1) begin : g_select
      assign unit_in = in_cfg.segment ? in_data[4*SAMPLE_W +: 4*SAMPLE_W] : in_data[0 +: 4*SAMPLE_W];
    end else begin : g_direct
      assign unit_in = in_data[4*SAMPLE_W*j +: 4*SAMPLE_W];
    end
    rdo_line_unit #(
      .INVERSE(INVERSE)
    ) u_unit (
      .clk(clk),
      .in_samples(unit_in),
      .in_rect(in_rect),
      .row_shift(row_shift),
      .gather_ctrl(gather_ctrl),
      .gather_sel(gather_sel),
      .add_ctrl(add_ctrl),
      .add_sel(add_sel),
      .rot_ctrl(rot_ctrl),
      .rot2_ctrl(rot2_ctrl),
      .pair_constants(pair_constants),
      .c32_ctrl(c32_ctrl),
      .scatter_ctrl(scatter_ctrl),
      .scatter_sel(scatter_sel),
      .post_shift(post_shift),
      .post_round(post_round),
      .post_rect(post_rect),
      .out_shift(out_shift),
      .out_round(out_round),
      .out_row(out_row),
      .out_samples(samples[j])
    );
  end

  token_t last;
  logic last_aborted;

  assign last = token[LATENCY];
  assign last_aborted = abort_valid && abort_tag == last.tag;

  if (LINE_UNITS == 1) begin : g_pair
    // First lines of a pair wait here for their second lines, N/4 beats behind.
    // An entry is freed by its partner or by an abort of its tag, so the next
    // pair finds the buffer empty. The inverse output is clamped to 16 bits.
    localparam int HELD_W = INVERSE ? SAMPLE_W : ENGINE_OUT_W;

    logic [7:0][3:0][HELD_W-1:0] held;
    logic [7:0] held_valid;
    tag_t held_tag;
    logic hold_beat;
    logic pair_beat;
    logic [3:0][ENGINE_OUT_W-1:0] partner;

    assign hold_beat = last.valid && !last_aborted && !last.segment;
    assign pair_beat = last.valid && !last_aborted && last.segment && held_valid[last.slot];

    always_ff @(posedge clk) begin
      if (hold_beat) begin
        for (int l = 0; l < 4; l++) begin
          held[last.slot][l] <= samples[0][l][HELD_W-1:0];
        end
        held_tag <= last.tag;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        held_valid <= '0;
      end else begin
        for (int k = 0; k < 8; k++) begin
          if (hold_beat && last.slot == 3'(k)) begin
            held_valid[k] <= 1'b1;
          end else if ((last.valid && last.segment && last.slot == 3'(k))
                       || (abort_valid && abort_tag == held_tag)) begin
            held_valid[k] <= 1'b0;
          end
        end
      end
    end

    for (genvar l = 0; l < 4; l++) begin : g_partner
      assign partner[l] = ENGINE_OUT_W'($signed(held[last.slot][l]));
    end

    assign out_valid = pair_beat;
    assign out_data = {samples[0], partner};

    // A first line never lands on a beat that is still waiting
    assert property (@(posedge clk) disable iff (rst !== 1'b0) hold_beat |-> !held_valid[last.slot])
      else $error("rdo_engine: held beat overwritten");
  end else begin : g_tile
    assign out_valid = last.valid && !last_aborted;
    assign out_data = samples;
  end

  assign out_beat = out_valid ? last.slot : 3'd0;
  assign out_meta = out_valid ? last.meta : '0;

  // The pipeline times a line by its first beat, so its beats must be consecutive
  assert property (@(posedge clk) disable iff (rst) beat_count != 3'd0 |-> in_valid)
    else $error("rdo_engine: gap inside a line");

  // Forward row lines carry type 0, which is DCT_DCT's tag too. The sequencer
  // releases a column pass before its rows have left the engine, so an abort
  // of that type must still come only after them.
  if (!INVERSE) begin : g_row_check
    logic row_hit;

    always_comb begin
      row_hit = abort_valid && in_valid && in_cfg.pass == PASS_ROW && in_cfg.tag == abort_tag;
      for (int d = 1; d <= LATENCY; d++) begin
        row_hit = row_hit || (abort_valid && token[d].valid && token[d].pass == PASS_ROW && token[d].tag == abort_tag);
      end
    end

    assert property (@(posedge clk) disable iff (rst !== 1'b0) !row_hit)
      else $error("rdo_engine: an abort matches a forward row line");
  end

endmodule
