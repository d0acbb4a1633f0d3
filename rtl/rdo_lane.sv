// Transform rate-distortion lane
module rdo_lane
  import rdo_pkg::*;
  import rdo_datapath_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,

  // Candidate stream, west
  input  logic res_valid,
  output logic res_ready,
  input  logic [127:0] res_data,
  input  logic res_last,

  // Level stream, east
  output logic coef_valid,
  input  logic coef_ready,
  output logic [127:0] coef_data,
  output logic coef_last,

  // Mode decision, north
  output logic md_valid,
  output logic md_no_winner,
  output logic [7:0] md_block,
  output logic [7:0] md_candidate,
  output logic [3:0] md_type,
  output logic [31:0] md_cost,
  input  logic [31:0] md_threshold,
  input  logic [7:0] md_threshold_block,

  // AHB-Lite, south
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  input  logic [2:0] hsize,
  input  logic [2:0] hburst,
  input  logic [3:0] hprot,
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic [31:0] hrdata,
  output logic hreadyout,
  output logic hresp,
  output logic irq,

  // Scan
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int CANDS = 1 << SEQ_W;

  // Engines hold a line for at most this many cycles
  localparam int ENGINE_DRAIN = 64;
  localparam int QUANT_DRAIN = 8;
  localparam int SSE_DRAIN = 24;

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Resets

  logic core_rst;
  logic fabric_rst;
  logic reinit;
  logic reinit_open;
  logic datapath_rst;
  logic sequencer_rst;
  logic open_gates;

  rdo_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .reset(core_rst)
  );

  rdo_reset_sync u_fabric_reset_sync (
    .clk(hclk),
    .reset_n(hresetn),
    .reset(fabric_rst)
  );

  // Port gates. Each edge's handshake output has its own synchroniser of
  // rst_n, so that its gate is driven by a flop beside the pin and not by the
  // core reset, whose net reaches every clock gate and reset of the core. All
  // of them assert with rst_n at once, and each gated output's own flop is
  // held low by the datapath reset until after the release.
  logic res_port_rst;
  logic coef_port_rst;
  logic md_port_rst;

  rdo_reset_sync u_res_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .reset(res_port_rst)
  );

  rdo_reset_sync u_coef_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .reset(coef_port_rst)
  );

  rdo_reset_sync u_md_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .reset(md_port_rst)
  );

  // After a BIST run the datapath starts again as after a core reset. The
  // datapath's reset is a register of the core reset and the BIST's reinit
  // pulse, so that its fan-out has a cycle of its own. A copy of the pulse
  // opens the clock gates.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      reinit_open <= 1'b0;
    end else begin
      reinit_open <= reinit;
    end
  end

  always_ff @(posedge clk) begin
    datapath_rst <= core_rst | reinit;
  end

  // The sequencer takes a copy of the datapath reset of its own, so that its
  // resets do not wait at the end of the buffer tree of the datapath's reset
  always_ff @(posedge clk) begin
    sequencer_rst <= core_rst | reinit;
  end

  assign open_gates = core_rst | reinit_open | datapath_rst;

  // Checks of the lane stay off until a reset has been applied, because a
  // random start state holds beats that no input made. The flag is read by the
  // checks alone, so synthesis removes it.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (datapath_rst) begin
      checks_armed <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Clock gates, one per unit and per buffer

  logic input_clk;
  logic resbuf_clk;
  logic fwd_clk;
  logic rowstore_clk;
  logic quant_clk;
  logic coefbuf_clk;
  logic fwd_transpose_clk;
  logic inv_clk;
  logic inv_transpose_clk;
  logic sse_clk;
  logic sequencer_clk;
  logic output_clk;
  logic md_clk;

  logic input_enable;
  logic resbuf_enable;
  logic fwd_feed_enable;
  logic fwd_engine_enable;
  logic fwd_result_enable;
  logic rowstore_enable;
  logic quant_enable;
  logic quant_result_enable;
  logic coefbuf_enable;
  logic fwd_transpose_enable;
  logic inv_feed_enable;
  logic inv_engine_enable;
  logic inv_result_enable;
  logic inv_transpose_enable;
  logic sse_enable;
  logic sequencer_enable;
  logic output_enable;
  logic md_enable;

  logic resbuf_open;
  logic rowstore_open;
  logic coefbuf_open;
  logic fwd_transpose_open;
  logic inv_transpose_open;

  assign resbuf_open = resbuf_enable | open_gates;
  assign rowstore_open = rowstore_enable | open_gates;
  assign coefbuf_open = coefbuf_enable | open_gates;
  assign fwd_transpose_open = fwd_transpose_enable | open_gates;
  assign inv_transpose_open = inv_transpose_enable | open_gates;

  rdo_clock_gate u_input_gate (.clk(clk), .enable(input_enable | open_gates), .test_enable(scan_en), .gated_clk(input_clk));
  rdo_clock_gate u_resbuf_gate (.clk(clk), .enable(resbuf_open), .test_enable(scan_en), .gated_clk(resbuf_clk));
  rdo_clock_gate u_fwd_gate (.clk(clk), .enable(fwd_feed_enable | fwd_engine_enable | fwd_result_enable | open_gates), .test_enable(scan_en), .gated_clk(fwd_clk));
  rdo_clock_gate u_rowstore_gate (.clk(clk), .enable(rowstore_open), .test_enable(scan_en), .gated_clk(rowstore_clk));
  rdo_clock_gate u_quant_gate (.clk(clk), .enable(quant_enable | quant_result_enable | open_gates), .test_enable(scan_en), .gated_clk(quant_clk));
  rdo_clock_gate u_coefbuf_gate (.clk(clk), .enable(coefbuf_open), .test_enable(scan_en), .gated_clk(coefbuf_clk));
  rdo_clock_gate u_fwd_transpose_gate (.clk(clk), .enable(fwd_transpose_open), .test_enable(scan_en), .gated_clk(fwd_transpose_clk));
  rdo_clock_gate u_inv_gate (.clk(clk), .enable(inv_feed_enable | inv_engine_enable | inv_result_enable | open_gates), .test_enable(scan_en), .gated_clk(inv_clk));
  rdo_clock_gate u_inv_transpose_gate (.clk(clk), .enable(inv_transpose_open), .test_enable(scan_en), .gated_clk(inv_transpose_clk));
  rdo_clock_gate u_sse_gate (.clk(clk), .enable(sse_enable | open_gates), .test_enable(scan_en), .gated_clk(sse_clk));
  rdo_clock_gate u_sequencer_gate (.clk(clk), .enable(sequencer_enable | open_gates), .test_enable(scan_en), .gated_clk(sequencer_clk));
  rdo_clock_gate u_output_gate (.clk(clk), .enable(output_enable | open_gates), .test_enable(scan_en), .gated_clk(output_clk));
  rdo_clock_gate u_md_gate (.clk(clk), .enable(md_enable | open_gates), .test_enable(scan_en), .gated_clk(md_clk));

  // ---------------------------------------------------------------------------
  // Abort repeaters, one per floorplan region

  logic sse_abort_valid;
  tag_t sse_abort_tag;
  logic abort_west_valid;
  tag_t abort_west_tag;
  logic abort_south_valid;
  tag_t abort_south_tag;
  logic abort_north_valid;
  tag_t abort_north_tag;
  logic abort_east_valid;
  tag_t abort_east_tag;

  rdo_abort_repeater u_abort_west (
    .clk(clk),
    .rst(datapath_rst),
    .in_valid(sse_abort_valid),
    .in_tag(sse_abort_tag),
    .out_valid(abort_west_valid),
    .out_tag(abort_west_tag)
  );

  rdo_abort_repeater u_abort_south (
    .clk(clk),
    .rst(datapath_rst),
    .in_valid(sse_abort_valid),
    .in_tag(sse_abort_tag),
    .out_valid(abort_south_valid),
    .out_tag(abort_south_tag)
  );

  rdo_abort_repeater u_abort_north (
    .clk(clk),
    .rst(datapath_rst),
    .in_valid(sse_abort_valid),
    .in_tag(sse_abort_tag),
    .out_valid(abort_north_valid),
    .out_tag(abort_north_tag)
  );

  rdo_abort_repeater u_abort_east (
    .clk(clk),
    .rst(datapath_rst),
    .in_valid(sse_abort_valid),
    .in_tag(sse_abort_tag),
    .out_valid(abort_east_valid),
    .out_tag(abort_east_tag)
  );

  // ---------------------------------------------------------------------------
  // Register file, crossings, cost tables and memory BIST

  logic [15:0][7:0] staged_level_cost;
  logic [15:0][7:0] staged_type_cost;
  logic commit_request;
  logic start_request;
  logic core_in_reset;
  logic commit_busy;
  logic bist_busy_seen;
  logic tables_default_seen;
  logic bist_waiting_seen;
  logic bist_done_seen;
  logic bist_failed_seen;
  logic result_valid_seen;
  logic [5:0] first_macro_seen;
  logic [6:0] first_addr_seen;
  logic [MACROS-1:0] fail_map_seen;
  logic [15:0] bist_cycles_seen;
  logic [3:0] errors_seen;
  logic [31:0] candidates_seen;
  logic [31:0] aborts_seen;

  logic commit_pending;
  logic commit_accept;
  logic bist_start;
  logic candidate_done;
  logic type_aborted;
  logic [3:0] error_events;

  logic [1:0][15:0][7:0] level_cost;
  logic [1:0][15:0][7:0] type_cost;
  logic active_bank;
  logic tables_default;
  logic [1:0] bank_in_use;

  logic drain_request;
  logic drain_done;
  logic bist_mode;
  bist_op_t [4:0] bist_op;
  logic [MACROS-1:0] bist_fail;
  logic bist_busy;
  logic bist_waiting;
  logic bist_done;
  logic bist_failed;
  logic bist_result_valid;
  logic [5:0] bist_first_macro;
  logic [6:0] bist_first_addr;
  logic [MACROS-1:0] bist_fail_map;
  logic [15:0] bist_cycles;

  rdo_regfile u_regfile (
    .hclk(hclk),
    .rst(fabric_rst),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .staged_level_cost(staged_level_cost),
    .staged_type_cost(staged_type_cost),
    .commit_request(commit_request),
    .start_request(start_request),
    .core_in_reset(core_in_reset),
    .commit_busy(commit_busy),
    .bist_busy(bist_busy_seen),
    .tables_default(tables_default_seen),
    .bist_waiting(bist_waiting_seen),
    .bist_done(bist_done_seen),
    .bist_failed(bist_failed_seen),
    .result_valid(result_valid_seen),
    .first_macro(first_macro_seen),
    .first_addr(first_addr_seen),
    .fail_map(fail_map_seen),
    .bist_cycles(bist_cycles_seen),
    .errors(errors_seen),
    .candidates(candidates_seen),
    .aborts(aborts_seen)
  );

  rdo_cdc_link u_cdc (
    .hclk(hclk),
    .fabric_rst(fabric_rst),
    .commit_request(commit_request),
    .start_request(start_request),
    .core_in_reset(core_in_reset),
    .commit_busy(commit_busy),
    .bist_busy(bist_busy_seen),
    .tables_default(tables_default_seen),
    .bist_waiting(bist_waiting_seen),
    .bist_done(bist_done_seen),
    .bist_failed(bist_failed_seen),
    .result_valid(result_valid_seen),
    .first_macro(first_macro_seen),
    .first_addr(first_addr_seen),
    .fail_map(fail_map_seen),
    .bist_cycles(bist_cycles_seen),
    .errors(errors_seen),
    .candidates(candidates_seen),
    .aborts(aborts_seen),
    .clk(clk),
    .core_rst(core_rst),
    .commit_pending(commit_pending),
    .commit_accept(commit_accept),
    .bist_start(bist_start),
    .core_tables_default(tables_default),
    .core_bist_busy(bist_busy),
    .core_bist_waiting(bist_waiting),
    .core_bist_done(bist_done),
    .core_bist_failed(bist_failed),
    .core_result_valid(bist_result_valid),
    .core_first_macro(bist_first_macro),
    .core_first_addr(bist_first_addr),
    .core_fail_map(bist_fail_map),
    .core_bist_cycles(bist_cycles),
    .candidate_done(candidate_done),
    .type_aborted(type_aborted),
    .error_seen(error_events)
  );

  rdo_cost_tables u_cost_tables (
    .clk(clk),
    .rst(core_rst),
    .staged_level_cost(staged_level_cost),
    .staged_type_cost(staged_type_cost),
    .commit_pending(commit_pending),
    .commit_accept(commit_accept),
    .bank_in_use(bank_in_use),
    .level_cost(level_cost),
    .type_cost(type_cost),
    .active_bank(active_bank),
    .tables_default(tables_default)
  );

  rdo_mbist u_mbist (
    .clk(clk),
    .rst(core_rst),
    .start(bist_start),
    .drain_request(drain_request),
    .drain_done(drain_done),
    .reinit(reinit),
    .bist_mode(bist_mode),
    .bist_op(bist_op),
    .bist_fail(bist_fail),
    .busy(bist_busy),
    .waiting(bist_waiting),
    .done(bist_done),
    .failed(bist_failed),
    .result_valid(bist_result_valid),
    .first_macro(bist_first_macro),
    .first_addr(bist_first_addr),
    .fail_map(bist_fail_map),
    .cycles(bist_cycles)
  );

  // ---------------------------------------------------------------------------
  // Candidate input

  logic closing;
  logic input_closed;
  logic header_valid;
  header_t header;
  logic header_grant;
  logic [SEQ_W-1:0] grant_seq;
  logic end_valid;
  logic [SEQ_W-1:0] end_seq;
  logic end_abandon;
  logic end_error;
  logic [CANDS-1:0][7:0] follow_limit;
  logic [CANDS-1:0] follow_active;

  logic res_write;
  logic [SEQ_W-1:0] res_write_seq;
  logic [3:0] res_write_pair;
  logic [2:0] res_write_quad;
  logic [2:0] res_write_w_log2;
  logic [127:0] res_write_data;

  logic job_valid;
  row_job_t job;
  logic job_grant;
  logic row_beat_valid;
  row_job_t row_beat_job;
  logic row_beat_segment;
  logic [127:0] row_beat_data;

  logic framing_event;
  logic empty_event;
  logic clamp_event;
  logic size_event;

  assign error_events = {size_event, clamp_event, empty_event, framing_event};

  logic [1:0] input_banks;

  rdo_input u_input (
    .clk(clk),
    .gated_clk(input_clk),
    .rst(datapath_rst),
    .port_rst(res_port_rst),
    .clock_enable(input_enable),
    .active_bank(active_bank),
    .banks_held(input_banks),
    .res_valid(res_valid),
    .res_last(res_last),
    .res_data(res_data),
    .res_ready(res_ready),
    .closing(closing),
    .closed(input_closed),
    .header_valid(header_valid),
    .header(header),
    .header_grant(header_grant),
    .grant_seq(grant_seq),
    .end_valid(end_valid),
    .end_seq(end_seq),
    .end_abandon(end_abandon),
    .end_error(end_error),
    .follow_limit(follow_limit),
    .follow_active(follow_active),
    .res_write(res_write),
    .res_write_seq(res_write_seq),
    .res_write_pair(res_write_pair),
    .res_write_quad(res_write_quad),
    .res_write_w_log2(res_write_w_log2),
    .res_write_data(res_write_data),
    .job_valid(job_valid),
    .job(job),
    .job_grant(job_grant),
    .row_beat_valid(row_beat_valid),
    .row_beat_job(row_beat_job),
    .row_beat_segment(row_beat_segment),
    .row_beat_data(row_beat_data),
    .framing_event(framing_event),
    .empty_event(empty_event),
    .clamp_event(clamp_event),
    .size_event(size_event)
  );

  // ---------------------------------------------------------------------------
  // Sequencer

  logic [CANDS-1:0][2:0] cand_w_log2;
  logic [CANDS-1:0][2:0] cand_h_log2;
  logic [CANDS-1:0][7:0] cand_qindex;
  logic [CANDS-1:0][15:0] cand_lambda;
  logic [CANDS-1:0] cand_bank;
  logic [CANDS-1:0] cand_map;
  logic [CANDS-1:0][7:0] cand_block;
  logic [31:0] threshold;
  logic [7:0] threshold_block;

  logic [ENTRIES-1:0][3:0] entry_slot;
  logic [ENTRIES-1:0][2:0] entry_fwd_region;
  logic [ENTRIES-1:0][2:0] entry_inv_region;
  logic [ENTRIES-1:0] entry_first;

  logic rows_granted;
  logic [SEQ_W-1:0] rows_granted_seq;
  logic rows_done;
  logic [SEQ_W-1:0] rows_done_seq;
  logic fcol_valid;
  column_pass_t fcol_pass;
  logic fcol_accept;
  logic fcol_written;
  logic [ENTRY_W-1:0] fcol_written_entry;

  logic [1:0] alloc_class;
  logic alloc_valid;
  logic [3:0] alloc_slot;
  logic alloc_take;
  logic decide_valid;
  logic decide_win;
  logic [3:0] decide_slot;
  logic [1:0] decide_class;
  logic pool_active;
  logic close;
  logic best_valid;
  logic [3:0] best_slot;
  logic [10:0] best_nonzero;

  logic ipass_valid;
  inverse_pass_t ipass;
  logic ipass_accept;
  logic ipass_done;
  pass_t ipass_done_kind;
  logic [ENTRY_W-1:0] ipass_done_entry;
  logic irow_written;
  logic [ENTRY_W-1:0] irow_written_entry;
  logic sse_read;
  logic [SEQ_W-1:0] sse_read_seq;
  logic [ENTRY_W-1:0] sse_read_entry;

  logic done_valid;
  tag_t done_tag;
  logic [31:0] done_cost;
  logic done_aborted;

  logic result_valid;
  logic md_result_valid;
  result_t result;
  logic result_levels;
  logic [3:0] result_slot;
  logic [10:0] result_nonzero;
  logic [2:0] result_w_log2;
  logic [2:0] result_h_log2;
  logic packet_done;

  rdo_sequencer u_sequencer (
    .clk(sequencer_clk),
    .rst(sequencer_rst),
    .core_rst(core_rst),
    .clock_enable(sequencer_enable),
    .abort_valid(abort_west_valid),
    .abort_tag(abort_west_tag),
    .header_valid(header_valid),
    .header(header),
    .header_grant(header_grant),
    .grant_seq(grant_seq),
    .end_valid(end_valid),
    .end_seq(end_seq),
    .end_abandon(end_abandon),
    .end_error(end_error),
    .follow_limit(follow_limit),
    .follow_active(follow_active),
    .cand_w_log2(cand_w_log2),
    .cand_h_log2(cand_h_log2),
    .cand_qindex(cand_qindex),
    .cand_lambda(cand_lambda),
    .cand_bank(cand_bank),
    .cand_map(cand_map),
    .cand_block(cand_block),
    .entry_slot(entry_slot),
    .entry_fwd_region(entry_fwd_region),
    .entry_inv_region(entry_inv_region),
    .entry_first(entry_first),
    .input_banks(input_banks),
    .bank_in_use(bank_in_use),
    .rows_granted(rows_granted),
    .rows_granted_seq(rows_granted_seq),
    .rows_done(rows_done),
    .rows_done_seq(rows_done_seq),
    .fcol_valid(fcol_valid),
    .fcol_pass(fcol_pass),
    .fcol_accept(fcol_accept),
    .fcol_written(fcol_written),
    .fcol_written_entry(fcol_written_entry),
    .alloc_class(alloc_class),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_take(alloc_take),
    .decide_valid(decide_valid),
    .decide_win(decide_win),
    .decide_slot(decide_slot),
    .decide_class(decide_class),
    .pool_active(pool_active),
    .close(close),
    .best_valid(best_valid),
    .best_slot(best_slot),
    .best_nonzero(best_nonzero),
    .ipass_valid(ipass_valid),
    .ipass(ipass),
    .ipass_accept(ipass_accept),
    .ipass_done(ipass_done),
    .ipass_done_kind(ipass_done_kind),
    .ipass_done_entry(ipass_done_entry),
    .irow_written(irow_written),
    .irow_written_entry(irow_written_entry),
    .sse_read(sse_read),
    .sse_read_seq(sse_read_seq),
    .sse_read_entry(sse_read_entry),
    .done_valid(done_valid),
    .done_tag(done_tag),
    .done_cost(done_cost),
    .done_aborted(done_aborted),
    .result_valid(result_valid),
    .md_result_valid(md_result_valid),
    .result(result),
    .result_levels(result_levels),
    .result_slot(result_slot),
    .result_nonzero(result_nonzero),
    .result_w_log2(result_w_log2),
    .result_h_log2(result_h_log2),
    .packet_done(packet_done),
    .drain_request(drain_request),
    .closing(closing),
    .input_closed(input_closed),
    .drain_done(drain_done),
    .candidate_done(candidate_done),
    .type_aborted(type_aborted)
  );

  // ---------------------------------------------------------------------------
  // Residual buffer

  logic res_read;
  logic [SEQ_W-1:0] res_read_seq;
  logic res_read_map;
  logic [3:0] res_read_column;
  logic [2:0] res_read_quad;
  logic [2:0] res_read_w_log2;
  logic [127:0] res_read_data;

  assign sse_read = res_read;
  assign sse_read_seq = res_read_seq;

  rdo_resbuf u_resbuf (
    .clk(resbuf_clk),
    .rst(datapath_rst),
    .clock_enable(resbuf_enable),
    .write(res_write),
    .write_half(res_write_seq[0]),
    .write_map(cand_map[res_write_seq]),
    .write_pair(res_write_pair),
    .write_quad(res_write_quad),
    .write_w_log2(res_write_w_log2),
    .write_data(res_write_data),
    .read(res_read),
    .read_half(res_read_seq[0]),
    .read_map(res_read_map),
    .read_column(res_read_column),
    .read_quad(res_read_quad),
    .read_w_log2(res_read_w_log2),
    .read_data(res_read_data),
    .bist_mode(bist_mode),
    .bist_op(bist_op[0]),
    .bist_fail(bist_fail[3:0]),
    .lane_clk(clk),
    .clock_open(resbuf_open),
    .test_enable(scan_en)
  );

  // ---------------------------------------------------------------------------
  // Forward engine and row-result store

  logic fwd_in_valid;
  line_cfg_t fwd_in_cfg;
  logic [TILE_SAMPLES*SAMPLE_W-1:0] fwd_in_data;
  logic [LINE_META_W-1:0] fwd_in_meta;
  logic fwd_in_ready;
  logic fwd_out_valid;
  logic [TILE_SAMPLES*ENGINE_OUT_W-1:0] fwd_out_data;
  logic [2:0] fwd_out_beat;
  logic [LINE_META_W-1:0] fwd_out_meta;

  logic row_read;
  logic row_read_half;
  logic [SEQ_W-1:0] row_read_seq;
  logic [1:0] row_read_kind_slot;
  logic [3:0] row_read_column;
  logic [2:0] row_read_quad;
  logic [2:0] row_read_w_log2;
  logic [2:0] row_read_h_log2;
  logic [127:0] row_read_data;
  logic row_read_bypass;
  logic [1:0][4*SAMPLE_W-1:0] fwd_held;
  logic [1:0] fwd_held_loaded;
  logic [1:0] fwd_held_fresh;
  logic [1:0][SEQ_W-1:0] fwd_held_seq;
  logic [1:0][1:0] fwd_held_kind_slot;

  logic row_write;
  logic row_write_half;
  logic [SEQ_W-1:0] row_write_seq;
  logic [1:0] row_write_kind_slot;
  logic [3:0] row_write_pair;
  logic [2:0] row_write_quad;
  logic [2:0] row_write_w_log2;
  logic [2:0] row_write_h_log2;
  logic [127:0] row_write_data;

  rdo_fwd_feed u_fwd_feed (
    .clk(fwd_clk),
    .rst(datapath_rst),
    .clock_enable(fwd_feed_enable),
    .abort_valid(abort_south_valid),
    .abort_tag(abort_south_tag),
    .job_valid(job_valid),
    .job(job),
    .job_grant(job_grant),
    .rows_granted(rows_granted),
    .rows_granted_seq(rows_granted_seq),
    .row_beat_valid(row_beat_valid),
    .row_beat_job(row_beat_job),
    .row_beat_segment(row_beat_segment),
    .row_beat_data(row_beat_data),
    .pass_valid(fcol_valid),
    .pass(fcol_pass),
    .pass_accept(fcol_accept),
    .read(row_read),
    .read_seq(row_read_seq),
    .read_half(row_read_half),
    .read_kind_slot(row_read_kind_slot),
    .read_column(row_read_column),
    .read_quad(row_read_quad),
    .read_w_log2(row_read_w_log2),
    .read_h_log2(row_read_h_log2),
    .read_bypass(row_read_bypass),
    .read_data(row_read_data),
    .held(fwd_held),
    .held_loaded(fwd_held_loaded),
    .held_fresh(fwd_held_fresh),
    .held_seq(fwd_held_seq),
    .held_kind_slot(fwd_held_kind_slot),
    .engine_valid(fwd_in_valid),
    .engine_cfg(fwd_in_cfg),
    .engine_data(fwd_in_data),
    .engine_meta(fwd_in_meta)
  );

  rdo_activity #(
    .CYCLES(ENGINE_DRAIN)
  ) u_fwd_activity (
    .clk(fwd_clk),
    .rst(datapath_rst),
    .trigger(fwd_in_valid),
    .active(fwd_engine_enable)
  );

  rdo_engine #(
    .INVERSE(1'b0),
    .META_W(LINE_META_W)
  ) u_fwd_engine (
    .clk(fwd_clk),
    .rst(datapath_rst),
    .in_valid(fwd_in_valid),
    .in_cfg(fwd_in_cfg),
    .in_data(fwd_in_data),
    .in_meta(fwd_in_meta),
    .in_ready(fwd_in_ready),
    .out_valid(fwd_out_valid),
    .out_data(fwd_out_data),
    .out_beat(fwd_out_beat),
    .out_meta(fwd_out_meta),
    .abort_valid(abort_south_valid),
    .abort_tag(abort_south_tag)
  );

  // A row job's first beat reaches the engine input as a column job's would,
  // a cycle for the grant and the read path after it. The column release
  // counts on this. The check runs on the ungated clock, since the feed's
  // clock may stop while the input delays the job.
  localparam int ROW_JOB_DEPTH = BUFFER_READ_LATENCY + 2;

  logic [ROW_JOB_DEPTH-1:0] row_grants;
  line_meta_t fwd_in_line;

  assign fwd_in_line = line_meta_t'(fwd_in_meta);

  always_ff @(posedge clk) begin
    if (datapath_rst) begin
      row_grants <= '0;
    end else begin
      row_grants <= {row_grants[ROW_JOB_DEPTH-2:0], job_grant};
    end
  end

  assert property (@(posedge clk) disable iff (datapath_rst !== 1'b0 || !checks_armed)
                   row_grants[ROW_JOB_DEPTH-1] |-> fwd_in_valid && fwd_in_line.pass == PASS_ROW)
    else $error("row job's first beat off its time at the forward engine input");

  // Held tiles loaded since the grant of their half's last row job, for the
  // feed's bypass check. On the ungated clock, since the feed's clock may stop
  // between the grant and the load. The flags feed the check alone.
  always_ff @(posedge clk) begin
    if (datapath_rst) begin
      fwd_held_fresh <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (job_grant && job.last && job.seq[0] == 1'(h)) begin
          fwd_held_fresh[h] <= 1'b0;
        end else if (fwd_held_loaded[h]) begin
          fwd_held_fresh[h] <= 1'b1;
        end
      end
    end
  end

  // The feed books whole lines, one beat a cycle, which the engine always takes
  assert property (@(posedge clk) disable iff (datapath_rst !== 1'b0 || !checks_armed) fwd_in_valid |-> fwd_in_ready)
    else $error("forward engine refused a beat");

  logic quant_in_valid;
  logic [TILE_SAMPLES*ENGINE_OUT_W-1:0] quant_in_coef;
  logic [TILE_SAMPLES-1:0] quant_in_dc;
  logic [7:0] quant_in_qindex;
  logic quant_in_dq_shift;
  tag_t quant_in_tag;
  logic [QUANT_META_W-1:0] quant_in_meta;

  rdo_fwd_result u_fwd_result (
    .clk(fwd_clk),
    .rst(datapath_rst),
    .clock_enable(fwd_result_enable),
    .abort_valid(abort_south_valid),
    .abort_tag(abort_south_tag),
    .cand_w_log2(cand_w_log2),
    .cand_h_log2(cand_h_log2),
    .cand_qindex(cand_qindex),
    .engine_valid(fwd_out_valid),
    .engine_data(fwd_out_data),
    .engine_beat(fwd_out_beat),
    .engine_meta(fwd_out_meta),
    .write(row_write),
    .write_half(row_write_half),
    .write_seq(row_write_seq),
    .write_kind_slot(row_write_kind_slot),
    .write_pair(row_write_pair),
    .write_quad(row_write_quad),
    .write_w_log2(row_write_w_log2),
    .write_h_log2(row_write_h_log2),
    .write_data(row_write_data),
    .rows_done(rows_done),
    .rows_done_seq(rows_done_seq),
    .held(fwd_held),
    .held_loaded(fwd_held_loaded),
    .held_seq(fwd_held_seq),
    .held_kind_slot(fwd_held_kind_slot),
    .quant_valid(quant_in_valid),
    .quant_coef(quant_in_coef),
    .quant_dc(quant_in_dc),
    .quant_qindex(quant_in_qindex),
    .quant_dq_shift(quant_in_dq_shift),
    .quant_tag(quant_in_tag),
    .quant_meta(quant_in_meta)
  );

  rdo_rowstore u_rowstore (
    .clk(rowstore_clk),
    .rst(datapath_rst),
    .clock_enable(rowstore_enable),
    .write(row_write),
    .write_half(row_write_half),
    .write_seq(row_write_seq),
    .write_kind_slot(row_write_kind_slot),
    .write_pair(row_write_pair),
    .write_quad(row_write_quad),
    .write_w_log2(row_write_w_log2),
    .write_h_log2(row_write_h_log2),
    .write_data(row_write_data),
    .read(row_read),
    .read_seq(row_read_seq),
    .read_half(row_read_half),
    .read_kind_slot(row_read_kind_slot),
    .read_column(row_read_column),
    .read_quad(row_read_quad),
    .read_w_log2(row_read_w_log2),
    .read_h_log2(row_read_h_log2),
    .read_bypass(row_read_bypass),
    .read_data(row_read_data),
    .bist_mode(bist_mode),
    .bist_op(bist_op[1]),
    .bist_fail(bist_fail[11:4]),
    .lane_clk(clk),
    .clock_open(rowstore_open),
    .test_enable(scan_en)
  );

  // ---------------------------------------------------------------------------
  // Quantizer, coefficient buffer and forward transpose

  logic quant_out_valid;
  logic [TILE_SAMPLES*LEVEL_W-1:0] quant_out_level;
  logic [TILE_SAMPLES*SAMPLE_W-1:0] quant_out_dequant;
  logic [TILE_SAMPLES*4-1:0] quant_out_magnitude;
  tag_t quant_out_tag;
  logic [QUANT_META_W-1:0] quant_out_meta;

  rdo_activity #(
    .CYCLES(QUANT_DRAIN)
  ) u_quant_activity (
    .clk(quant_clk),
    .rst(datapath_rst),
    .trigger(quant_in_valid),
    .active(quant_enable)
  );

  rdo_quant #(
    .META_W(QUANT_META_W)
  ) u_quant (
    .clk(quant_clk),
    .rst(datapath_rst),
    .in_valid(quant_in_valid),
    .in_coef(quant_in_coef),
    .in_dc(quant_in_dc),
    .in_qindex(quant_in_qindex),
    .in_dq_shift(quant_in_dq_shift),
    .in_tag(quant_in_tag),
    .in_meta(quant_in_meta),
    .abort_valid(abort_south_valid),
    .abort_tag(abort_south_tag),
    .out_valid(quant_out_valid),
    .out_level(quant_out_level),
    .out_dequant(quant_out_dequant),
    .out_magnitude(quant_out_magnitude),
    .out_tag(quant_out_tag),
    .out_meta(quant_out_meta)
  );

  logic coef_write;
  logic [3:0] coef_write_slot;
  logic [6:0] coef_write_beat;
  logic [127:0] coef_write_data;
  logic [3:0] coef_write_nonzero;
  logic coef_write_first;
  logic coef_write_last;

  logic fwd_transpose_write;
  logic [2:0] fwd_transpose_write_region;
  logic [3:0] fwd_transpose_write_column;
  logic [2:0] fwd_transpose_write_quad;
  logic [2:0] fwd_transpose_write_w_log2;
  logic [127:0] fwd_transpose_write_data;

  logic rate_valid;
  tag_t rate_tag;
  logic [TILE_SAMPLES*4-1:0] rate_magnitude;
  logic rate_last;
  logic [15:0] rate_lambda;
  logic [15:0][7:0] rate_level_cost;
  logic [15:0][7:0] rate_type_cost;

  rdo_quant_result u_quant_result (
    .clk(quant_clk),
    .rst(datapath_rst),
    .clock_enable(quant_result_enable),
    .abort_valid(abort_east_valid),
    .abort_tag(abort_east_tag),
    .cand_w_log2(cand_w_log2),
    .cand_h_log2(cand_h_log2),
    .entry_slot(entry_slot),
    .entry_region(entry_fwd_region),
    .cand_lambda(cand_lambda),
    .cand_bank(cand_bank),
    .level_cost(level_cost),
    .type_cost(type_cost),
    .quant_valid(quant_out_valid),
    .quant_level(quant_out_level),
    .quant_dequant(quant_out_dequant),
    .quant_magnitude(quant_out_magnitude),
    .quant_tag(quant_out_tag),
    .quant_meta(quant_out_meta),
    .coef_write(coef_write),
    .coef_slot(coef_write_slot),
    .coef_beat(coef_write_beat),
    .coef_data(coef_write_data),
    .coef_nonzero(coef_write_nonzero),
    .coef_first(coef_write_first),
    .coef_last(coef_write_last),
    .transpose_write(fwd_transpose_write),
    .transpose_region(fwd_transpose_write_region),
    .transpose_column(fwd_transpose_write_column),
    .transpose_quad(fwd_transpose_write_quad),
    .transpose_w_log2(fwd_transpose_write_w_log2),
    .transpose_data(fwd_transpose_write_data),
    .rate_valid(rate_valid),
    .rate_tag(rate_tag),
    .rate_magnitude(rate_magnitude),
    .rate_last(rate_last),
    .rate_lambda(rate_lambda),
    .rate_level_cost(rate_level_cost),
    .rate_type_cost(rate_type_cost),
    .written(fcol_written),
    .written_entry(fcol_written_entry)
  );

  logic out_read;
  logic [3:0] out_read_slot;
  logic [6:0] out_read_beat;
  logic out_read_granted;
  logic [127:0] out_read_data;
  logic avoid_valid;
  logic [1:0] avoid_pair;
  logic free;
  logic [3:0] free_slot;
  logic [1:0] free_class;

  rdo_coefbuf u_coefbuf (
    .clk(coefbuf_clk),
    .rst(datapath_rst),
    .clock_enable(coefbuf_enable),
    .write(coef_write),
    .write_slot(coef_write_slot),
    .write_beat(coef_write_beat),
    .write_data(coef_write_data),
    .write_nonzero(coef_write_nonzero),
    .write_first(coef_write_first),
    .write_last(coef_write_last),
    .read(out_read),
    .read_slot(out_read_slot),
    .read_beat(out_read_beat),
    .read_granted(out_read_granted),
    .read_data(out_read_data),
    .alloc_class(alloc_class),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_take(alloc_take),
    .avoid_valid(avoid_valid),
    .avoid_pair(avoid_pair),
    .decide_valid(decide_valid),
    .decide_win(decide_win),
    .decide_slot(decide_slot),
    .decide_class(decide_class),
    .close(close),
    .best_valid(best_valid),
    .best_slot(best_slot),
    .best_nonzero(best_nonzero),
    .free(free),
    .free_slot(free_slot),
    .free_class(free_class),
    .pool_active(pool_active),
    .bist_mode(bist_mode),
    .bist_op(bist_op[4]),
    .bist_fail(bist_fail[35:28]),
    .lane_clk(clk),
    .clock_open(coefbuf_open),
    .test_enable(scan_en)
  );

  // ---------------------------------------------------------------------------
  // Inverse engine and its transposes

  logic fwd_transpose_read;
  logic inv_transpose_read;
  logic [2:0] inv_read_region;
  tag_t inv_read_tag;
  logic [3:0] inv_read_line;
  logic [2:0] inv_read_quad;
  logic [2:0] inv_read_w_log2;
  logic [127:0] fwd_transpose_read_data;
  logic [127:0] inv_transpose_read_data;
  logic inv_read_bypass;
  logic [4*SAMPLE_W-1:0] inv_held;
  logic inv_held_valid;
  tag_t inv_held_tag;
  logic [ENTRY_W-1:0] inv_held_entry;

  rdo_transpose #(
    .WRITE_COLUMNS(1'b1)
  ) u_fwd_transpose (
    .clk(fwd_transpose_clk),
    .rst(datapath_rst),
    .clock_enable(fwd_transpose_enable),
    .write(fwd_transpose_write),
    .write_region(fwd_transpose_write_region),
    .write_tag(rate_tag),
    .write_line(fwd_transpose_write_column),
    .write_quad(fwd_transpose_write_quad),
    .write_w_log2(fwd_transpose_write_w_log2),
    .write_data(fwd_transpose_write_data),
    .read(fwd_transpose_read),
    .read_region(inv_read_region),
    .read_tag(inv_read_tag),
    .read_line(inv_read_line),
    .read_quad(inv_read_quad),
    .read_w_log2(inv_read_w_log2),
    .read_bypass(1'b0),
    .read_data(fwd_transpose_read_data),
    .bist_mode(bist_mode),
    .bist_op(bist_op[2]),
    .bist_fail(bist_fail[19:12]),
    .lane_clk(clk),
    .clock_open(fwd_transpose_open),
    .test_enable(scan_en)
  );

  logic inv_in_valid;
  line_cfg_t inv_in_cfg;
  logic [TILE_SAMPLES*SAMPLE_W-1:0] inv_in_data;
  logic [LINE_META_W-1:0] inv_in_meta;
  logic inv_in_ready;
  logic inv_out_valid;
  logic [TILE_SAMPLES*ENGINE_OUT_W-1:0] inv_out_data;
  logic [2:0] inv_out_beat;
  logic [LINE_META_W-1:0] inv_out_meta;

  rdo_inv_feed u_inv_feed (
    .clk(inv_clk),
    .rst(datapath_rst),
    .clock_enable(inv_feed_enable),
    .abort_valid(abort_north_valid),
    .abort_tag(abort_north_tag),
    .pass_valid(ipass_valid),
    .pass(ipass),
    .pass_accept(ipass_accept),
    .pass_done(ipass_done),
    .pass_done_kind(ipass_done_kind),
    .pass_done_entry(ipass_done_entry),
    .row_read(fwd_transpose_read),
    .column_read(inv_transpose_read),
    .read_region(inv_read_region),
    .read_tag(inv_read_tag),
    .read_line(inv_read_line),
    .read_quad(inv_read_quad),
    .read_w_log2(inv_read_w_log2),
    .column_bypass(inv_read_bypass),
    .row_data(fwd_transpose_read_data),
    .column_data(inv_transpose_read_data),
    .held(inv_held),
    .held_valid(inv_held_valid),
    .held_tag(inv_held_tag),
    .held_entry(inv_held_entry),
    .engine_valid(inv_in_valid),
    .engine_cfg(inv_in_cfg),
    .engine_data(inv_in_data),
    .engine_meta(inv_in_meta)
  );

  rdo_activity #(
    .CYCLES(ENGINE_DRAIN)
  ) u_inv_activity (
    .clk(inv_clk),
    .rst(datapath_rst),
    .trigger(inv_in_valid),
    .active(inv_engine_enable)
  );

  rdo_engine #(
    .INVERSE(1'b1),
    .META_W(LINE_META_W)
  ) u_inv_engine (
    .clk(inv_clk),
    .rst(datapath_rst),
    .in_valid(inv_in_valid),
    .in_cfg(inv_in_cfg),
    .in_data(inv_in_data),
    .in_meta(inv_in_meta),
    .in_ready(inv_in_ready),
    .out_valid(inv_out_valid),
    .out_data(inv_out_data),
    .out_beat(inv_out_beat),
    .out_meta(inv_out_meta),
    .abort_valid(abort_north_valid),
    .abort_tag(abort_north_tag)
  );

  assert property (@(posedge clk) disable iff (datapath_rst !== 1'b0 || !checks_armed) inv_in_valid |-> inv_in_ready)
    else $error("inverse engine refused a beat");

  logic inv_transpose_write;
  logic [2:0] inv_transpose_write_region;
  tag_t inv_transpose_write_tag;
  logic [3:0] inv_transpose_write_pair;
  logic [2:0] inv_transpose_write_quad;
  logic [2:0] inv_transpose_write_w_log2;
  logic [127:0] inv_transpose_write_data;

  logic sse_valid;
  tag_t sse_tag;
  logic sse_start;
  logic [TILE_SAMPLES*SAMPLE_W-1:0] sse_recon;
  logic [TILE_SAMPLES*SAMPLE_W-1:0] sse_residual;
  logic sse_last;

  rdo_inv_result u_inv_result (
    .clk(inv_clk),
    .rst(datapath_rst),
    .clock_enable(inv_result_enable),
    .abort_valid(abort_north_valid),
    .abort_tag(abort_north_tag),
    .cand_w_log2(cand_w_log2),
    .cand_h_log2(cand_h_log2),
    .cand_map(cand_map),
    .entry_region(entry_inv_region),
    .entry_first(entry_first),
    .engine_valid(inv_out_valid),
    .engine_data(inv_out_data),
    .engine_beat(inv_out_beat),
    .engine_meta(inv_out_meta),
    .transpose_write(inv_transpose_write),
    .transpose_tag(inv_transpose_write_tag),
    .transpose_region(inv_transpose_write_region),
    .transpose_pair(inv_transpose_write_pair),
    .transpose_quad(inv_transpose_write_quad),
    .transpose_w_log2(inv_transpose_write_w_log2),
    .transpose_data(inv_transpose_write_data),
    .written(irow_written),
    .written_entry(irow_written_entry),
    .held(inv_held),
    .held_valid(inv_held_valid),
    .held_tag(inv_held_tag),
    .held_entry(inv_held_entry),
    .res_read(res_read),
    .res_read_seq(res_read_seq),
    .res_read_entry(sse_read_entry),
    .res_read_map(res_read_map),
    .res_read_column(res_read_column),
    .res_read_quad(res_read_quad),
    .res_read_w_log2(res_read_w_log2),
    .res_read_data(res_read_data),
    .sse_valid(sse_valid),
    .sse_tag(sse_tag),
    .sse_start(sse_start),
    .sse_recon(sse_recon),
    .sse_residual(sse_residual),
    .sse_last(sse_last)
  );

  rdo_transpose #(
    .WRITE_COLUMNS(1'b0)
  ) u_inv_transpose (
    .clk(inv_transpose_clk),
    .rst(datapath_rst),
    .clock_enable(inv_transpose_enable),
    .write(inv_transpose_write),
    .write_region(inv_transpose_write_region),
    .write_tag(inv_transpose_write_tag),
    .write_line(inv_transpose_write_pair),
    .write_quad(inv_transpose_write_quad),
    .write_w_log2(inv_transpose_write_w_log2),
    .write_data(inv_transpose_write_data),
    .read(inv_transpose_read),
    .read_region(inv_read_region),
    .read_tag(inv_read_tag),
    .read_line(inv_read_line),
    .read_quad(inv_read_quad),
    .read_w_log2(inv_read_w_log2),
    .read_bypass(inv_read_bypass),
    .read_data(inv_transpose_read_data),
    .bist_mode(bist_mode),
    .bist_op(bist_op[3]),
    .bist_fail(bist_fail[27:20]),
    .lane_clk(clk),
    .clock_open(inv_transpose_open),
    .test_enable(scan_en)
  );

  // ---------------------------------------------------------------------------
  // SSE, rate and cost

  rdo_activity #(
    .CYCLES(SSE_DRAIN)
  ) u_sse_activity (
    .clk(sse_clk),
    .rst(datapath_rst),
    .trigger(rate_valid | sse_valid),
    .active(sse_enable)
  );

  rdo_sse_rate #(
    .RATE_SLOTS(ENTRIES)
  ) u_sse (
    .clk(sse_clk),
    .rst(datapath_rst),
    .lambda(rate_lambda),
    .level_cost(rate_level_cost),
    .type_cost(rate_type_cost),
    .threshold(threshold),
    .threshold_block(threshold_block),
    .cand_block(cand_block),
    .rate_valid(rate_valid),
    .rate_tag(rate_tag),
    .rate_magnitude(rate_magnitude),
    .rate_last(rate_last),
    .sse_valid(sse_valid),
    .sse_tag(sse_tag),
    .cand_start(sse_start),
    .sse_recon(sse_recon),
    .sse_residual(sse_residual),
    .sse_last(sse_last),
    .done_valid(done_valid),
    .done_tag(done_tag),
    .done_cost(done_cost),
    .done_aborted(done_aborted),
    .abort_valid(sse_abort_valid),
    .abort_tag(sse_abort_tag),
    /* verilator lint_off PINCONNECTEMPTY */
    .best_valid(),
    .best_type(),
    .best_cost()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // ---------------------------------------------------------------------------
  // Output packet and mode-decision port

  rdo_output u_output (
    .clk(output_clk),
    .rst(datapath_rst),
    .port_rst(coef_port_rst),
    .clock_enable(output_enable),
    .result_valid(result_valid),
    .result(result),
    .result_levels(result_levels),
    .result_slot(result_slot),
    .result_nonzero(result_nonzero),
    .result_w_log2(result_w_log2),
    .result_h_log2(result_h_log2),
    .read(out_read),
    .read_slot(out_read_slot),
    .read_beat(out_read_beat),
    .read_granted(out_read_granted),
    .read_data(out_read_data),
    .avoid_valid(avoid_valid),
    .avoid_pair(avoid_pair),
    .free(free),
    .free_slot(free_slot),
    .free_class(free_class),
    .packet_done(packet_done),
    .coef_valid(coef_valid),
    .coef_data(coef_data),
    .coef_last(coef_last),
    .coef_ready(coef_ready)
  );

  rdo_md_port u_md_port (
    .clk(clk),
    .gated_clk(md_clk),
    .rst(datapath_rst),
    .port_rst(md_port_rst),
    .clock_enable(md_enable),
    .result_valid(md_result_valid),
    .result(result),
    .md_valid(md_valid),
    .md_no_winner(md_no_winner),
    .md_block(md_block),
    .md_candidate(md_candidate),
    .md_type(md_type),
    .md_cost(md_cost),
    .md_threshold(md_threshold),
    .md_threshold_block(md_threshold_block),
    .threshold(threshold),
    .threshold_block(threshold_block)
  );

endmodule
