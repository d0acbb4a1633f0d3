// Sequencer. Candidates take a sequence number and a residual half when their
// header is granted. The forward column pointer walks the types of each
// candidate in ascending order once its rows are ready, and every type it
// starts takes an entry of the type table, a forward transpose region and a
// coefficient slot. The inverse engine runs the entries' row and column passes
// in entry order, a column pass first whenever its rows are ready, so a row
// pass of a later type fills the row tail. Rows are ready before they are all
// written: a countdown from the start of the row pass releases the column pass
// so that each of its reads comes just after the write of its tile. SSE
// results are kept per entry and retired in order, which decides the winner
// and completes the candidate.
module rdo_sequencer
  import rdo_pkg::*;
  import rdo_datapath_pkg::*;
  import rdo_txfm_pkg::engine_latency;
(
  input  logic clk,
  input  logic rst,
  input  logic core_rst,
  output logic clock_enable,

  input  logic abort_valid,
  input  tag_t abort_tag,

  // Input
  input  logic header_valid,
  input  header_t header,
  output logic header_grant,
  output logic [SEQ_W-1:0] grant_seq,
  input  logic end_valid,
  input  logic [SEQ_W-1:0] end_seq,
  input  logic end_abandon,
  input  logic end_error,
  output logic [(1<<SEQ_W)-1:0][7:0] follow_limit,
  output logic [(1<<SEQ_W)-1:0] follow_active,

  // Candidates by sequence number
  output logic [(1<<SEQ_W)-1:0][2:0] cand_w_log2,
  output logic [(1<<SEQ_W)-1:0][2:0] cand_h_log2,
  output logic [(1<<SEQ_W)-1:0][7:0] cand_qindex,
  output logic [(1<<SEQ_W)-1:0][15:0] cand_lambda,
  output logic [(1<<SEQ_W)-1:0] cand_bank,
  output logic [(1<<SEQ_W)-1:0] cand_map,
  output logic [(1<<SEQ_W)-1:0][7:0] cand_block,

  // Entries of the type table
  output logic [ENTRIES-1:0][3:0] entry_slot,
  output logic [ENTRIES-1:0][2:0] entry_fwd_region,
  output logic [ENTRIES-1:0][2:0] entry_inv_region,
  output logic [ENTRIES-1:0] entry_first,

  // Cost tables
  input  logic [1:0] input_banks,
  output logic [1:0] bank_in_use,

  // Forward engine
  input  logic rows_granted,
  input  logic [SEQ_W-1:0] rows_granted_seq,
  input  logic rows_done,
  input  logic [SEQ_W-1:0] rows_done_seq,
  output logic fcol_valid,
  output column_pass_t fcol_pass,
  input  logic fcol_accept,
  input  logic fcol_written,
  input  logic [ENTRY_W-1:0] fcol_written_entry,

  // Coefficient pool
  output logic [1:0] alloc_class,
  input  logic alloc_valid,
  input  logic [3:0] alloc_slot,
  output logic alloc_take,
  output logic decide_valid,
  output logic decide_win,
  output logic [3:0] decide_slot,
  output logic [1:0] decide_class,
  output logic pool_active,
  output logic close,
  input  logic best_valid,
  input  logic [3:0] best_slot,
  input  logic [10:0] best_nonzero,

  // Inverse engine
  output logic ipass_valid,
  output inverse_pass_t ipass,
  input  logic ipass_accept,
  input  logic ipass_done,
  input  pass_t ipass_done_kind,
  input  logic [ENTRY_W-1:0] ipass_done_entry,
  input  logic irow_written,
  input  logic [ENTRY_W-1:0] irow_written_entry,
  input  logic sse_read,
  input  logic [SEQ_W-1:0] sse_read_seq,
  input  logic [ENTRY_W-1:0] sse_read_entry,

  // SSE results, one per type in order
  input  logic done_valid,
  input  tag_t done_tag,
  input  logic [31:0] done_cost,
  input  logic done_aborted,

  // Completed candidates, in order
  output logic result_valid,
  output logic md_result_valid,
  output result_t result,
  output logic result_levels,
  output logic [3:0] result_slot,
  output logic [10:0] result_nonzero,
  output logic [2:0] result_w_log2,
  output logic [2:0] result_h_log2,
  input  logic packet_done,

  // Memory BIST drain
  input  logic drain_request,
  output logic closing,
  input  logic input_closed,
  output logic drain_done,

  // Counters
  output logic candidate_done,
  output logic type_aborted
);

  localparam int CANDS = 1 << SEQ_W;

  // -------------------------------------------------------------------------
  // Candidate table

  logic [CANDS-1:0] cand_valid;
  logic [CANDS-1:0][3:0] cand_size;
  logic [CANDS-1:0][15:0] cand_mask;
  logic [CANDS-1:0][3:0] cand_row_kinds;
  logic [CANDS-1:0][7:0] cand_tag;
  logic [CANDS-1:0][1:0] cand_class;
  logic [CANDS-1:0] cand_input_done;
  logic [CANDS-1:0] cand_rows_ready;
  logic [CANDS-1:0] cand_abandon;
  logic [CANDS-1:0] cand_error;
  logic [CANDS-1:0] cand_complete;
  logic [CANDS-1:0] cand_half;
  logic [1:0] half_busy;

  // Pointers carry a wrap bit so that a pointer one lap ahead is told apart
  logic [SEQ_W:0] alloc_ptr;
  logic [SEQ_W:0] fcol_ptr;
  logic [SEQ_W:0] cmp_ptr;
  logic [SEQ_W:0] out_ptr;

  logic header_no_work;
  logic header_square32;
  logic follow_ok;
  logic [SEQ_W-1:0] alloc_seq;

  assign alloc_seq = alloc_ptr[SEQ_W-1:0];
  assign header_no_work = header.size_error || header.empty_mask;
  assign header_square32 = header.size == 4'd3;
  assign header_grant = header_valid && !cand_valid[alloc_seq]
                     && (header_no_work || !half_busy[alloc_seq[0]] || follow_ok);
  assign grant_seq = alloc_seq;

  always_comb begin
    bank_in_use = input_banks;
    for (int s = 0; s < CANDS; s++) begin
      if (cand_valid[s] && !cand_complete[s]) begin
        bank_in_use[cand_bank[s]] = 1'b1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // 32x32 input following the SSE of the candidate two places earlier

  // A 32x32 candidate may take the half of the 32x32 candidate two places
  // earlier (its leader) before that one completes. The half's word map
  // alternates, so the follower's input writes exactly the words that the
  // leader's last type has read, in read order, and it may write beat n once
  // the leader's read n has been issued.
  logic [SEQ_W-1:0] leader;
  logic [CANDS-1:0][7:0] reads_done;

  assign leader = alloc_seq - SEQ_W'(2);
  assign follow_ok = header_square32 && cand_valid[leader] && cand_half[leader] && !cand_complete[leader]
                  && cand_size[leader] == 4'd3 && !cand_abandon[leader];

  for (genvar s = 0; s < CANDS; s++) begin : g_follow
    assign follow_limit[s] = reads_done[(s + CANDS - 2) % CANDS];
  end

  // -------------------------------------------------------------------------
  // Type table

  localparam int PTR_W = ENTRY_W + 1;

  logic [PTR_W-1:0] wr_ptr;
  logic [PTR_W-1:0] ir_ptr;
  logic [PTR_W-1:0] ic_ptr;
  logic [PTR_W-1:0] rs_ptr;
  logic [PTR_W-1:0] rt_ptr;

  logic [ENTRIES-1:0][SEQ_W-1:0] entry_seq;
  logic [ENTRIES-1:0][3:0] entry_type;
  logic [ENTRIES-1:0] entry_last;
  logic [ENTRIES-1:0] entry_inv_held;
  logic [ENTRIES-1:0][1:0] entry_inv_class;
  logic [ENTRIES-1:0] entry_fcol_written;
  logic [ENTRIES-1:0] entry_irow_written;
  logic [ENTRIES-1:0] entry_irow_early;
  logic [ENTRIES-1:0] entry_irow_bypass;
  logic [ENTRIES-1:0] entry_killed;
  logic [ENTRIES-1:0] entry_dead;
  logic [ENTRIES-1:0] entry_decided;
  logic [ENTRIES-1:0] entry_aborted;
  logic [ENTRIES-1:0][31:0] entry_cost;

  logic [ENTRY_W-1:0] wr;
  logic [ENTRY_W-1:0] ir;
  logic [ENTRY_W-1:0] ic;
  logic [ENTRY_W-1:0] rs;
  logic [ENTRY_W-1:0] rt;
  logic table_full;

  assign wr = wr_ptr[ENTRY_W-1:0];
  assign ir = ir_ptr[ENTRY_W-1:0];
  assign ic = ic_ptr[ENTRY_W-1:0];
  assign rs = rs_ptr[ENTRY_W-1:0];
  assign rt = rt_ptr[ENTRY_W-1:0];
  assign table_full = wr_ptr == {~rt_ptr[ENTRY_W], rt};

  // An entry is dead from the cycle its abort arrives
  for (genvar e = 0; e < ENTRIES; e++) begin : g_dead
    assign entry_dead[e] = entry_killed[e] || (abort_valid && abort_tag == {entry_seq[e], entry_type[e]});
  end

  // Transpose regions: eight granules of 256 samples in each buffer
  logic [7:0] fwd_free;
  logic [7:0] inv_free;

  function automatic logic [7:0] region_group(input logic [2:0] base, input logic [1:0] size_class);
    case (size_class)
      2'd0: return 8'h01 << base;
      2'd1: return 8'h03 << base;
      default: return 8'h0F << base;
    endcase
  endfunction

  function automatic logic [3:0] region_fit(input logic [7:0] free, input logic [1:0] size_class);
    logic [3:0] found;
    found = '0;
    for (int g = 7; g >= 0; g--) begin
      logic fits;
      case (size_class)
        2'd0: fits = free[g];
        2'd1: fits = g % 2 == 0 && (&free[g +: 2]);
        default: fits = g % 4 == 0 && (&free[g +: 4]);
      endcase
      if (fits) begin
        found = {1'b1, 3'(g)};
      end
    end
    return found;
  endfunction

  // -------------------------------------------------------------------------
  // Forward column pointer

  logic [SEQ_W-1:0] fcol_seq;
  logic fcol_entered;
  logic fcol_first;
  logic [15:0] fcol_remaining;
  logic [3:0] fcol_type;
  logic [15:0] fcol_rest;
  logic [2:0] fcol_w_log2;
  logic [2:0] fcol_h_log2;
  logic [1:0] fcol_class;
  logic [3:0] fcol_region;
  logic fcol_skip;
  logic fcol_enter;
  logic fcol_issue;
  kind_t fcol_row_kind;

  assign fcol_seq = fcol_ptr[SEQ_W-1:0];
  assign fcol_w_log2 = cand_w_log2[fcol_seq];
  assign fcol_h_log2 = cand_h_log2[fcol_seq];
  // The class of the candidate being walked is registered when the pointer
  // enters it, for the pool's registered choice
  always_ff @(posedge clk) begin
    if (rst) begin
      fcol_class <= '0;
    end else if (fcol_enter) begin
      fcol_class <= cand_class[fcol_seq];
    end
  end
  assign fcol_region = region_fit(fwd_free, fcol_class);

  // The next type is kept in a register beside the remaining mask
  function automatic logic [3:0] lowest(input logic [15:0] mask);
    logic [3:0] found;
    found = '0;
    for (int t = 15; t >= 0; t--) begin
      if (mask[t]) begin
        found = 4'(t);
      end
    end
    return found;
  endfunction

  assign fcol_rest = fcol_remaining & ~(16'd1 << fcol_type);

  assign fcol_row_kind = type_row_kind(fcol_type);
  assign fcol_skip = !fcol_entered && fcol_ptr != alloc_ptr && cand_input_done[fcol_seq] && cand_abandon[fcol_seq];
  assign fcol_enter = !fcol_entered && fcol_ptr != alloc_ptr && cand_input_done[fcol_seq]
                   && !cand_abandon[fcol_seq] && cand_rows_ready[fcol_seq];
  assign fcol_valid = fcol_entered && !table_full && fcol_region[3] && alloc_valid;
  assign fcol_issue = fcol_valid && fcol_accept;
  assign alloc_class = fcol_class;
  assign alloc_take = fcol_issue;

  always_comb begin
    logic [1:0] below;
    below = '0;
    for (int k = 0; k < 4; k++) begin
      if (k < int'(fcol_row_kind) && cand_row_kinds[fcol_seq][k]) begin
        below = below + 2'd1;
      end
    end
    fcol_pass.tag.seq = fcol_seq;
    fcol_pass.tag.tx_type = fcol_type;
    fcol_pass.kind = type_column_kind(fcol_type);
    fcol_pass.kind_slot = below;
    fcol_pass.w_log2 = fcol_w_log2;
    fcol_pass.h_log2 = fcol_h_log2;
    fcol_pass.entry = wr;
  end

  // -------------------------------------------------------------------------
  // Inverse engine order

  logic r_exists;
  logic c_exists;
  logic r_skip;
  logic c_skip;
  logic r_issue;
  logic c_issue;
  logic [1:0] r_class;
  logic [3:0] r_region;
  logic [SEQ_W-1:0] r_seq;
  logic [SEQ_W-1:0] c_seq;

  assign r_exists = ir_ptr != wr_ptr;
  assign c_exists = ic_ptr != ir_ptr;
  assign r_seq = entry_seq[ir];
  assign c_seq = entry_seq[ic];
  assign r_class = cand_class[r_seq];
  assign r_region = region_fit(inv_free, r_class);
  assign r_skip = r_exists && entry_dead[ir];
  assign c_skip = c_exists && entry_dead[ic];
  // A column pass released early by its countdown lets a ready row pass go
  // first, as one whose rows are written would, so that the row pass still
  // covers the column's tail at sizes with several types
  logic row_waiting;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_waiting <= 1'b0;
    end else begin
      row_waiting <= r_exists && !entry_dead[ir] && entry_fcol_written[ir] && r_region[3] && !r_issue;
    end
  end

  assign c_issue = c_exists && !entry_dead[ic] && (entry_irow_written[ic] || (entry_irow_early[ic] && !row_waiting))
                && ipass_accept;
  assign r_issue = r_exists && !entry_dead[ir] && entry_fcol_written[ir] && r_region[3] && ipass_accept && !c_issue;
  assign ipass_valid = c_issue || r_issue;

  always_comb begin
    if (c_issue) begin
      ipass.pass = PASS_COLUMN;
      ipass.tag.seq = entry_seq[ic];
      ipass.tag.tx_type = entry_type[ic];
      ipass.kind = type_column_kind(entry_type[ic]);
      ipass.w_log2 = cand_w_log2[c_seq];
      ipass.h_log2 = cand_h_log2[c_seq];
      ipass.region = entry_inv_region[ic];
      ipass.entry = ic;
    end else begin
      ipass.pass = PASS_ROW;
      ipass.tag.seq = entry_seq[ir];
      ipass.tag.tx_type = entry_type[ir];
      ipass.kind = type_row_kind(entry_type[ir]);
      ipass.w_log2 = cand_w_log2[r_seq];
      ipass.h_log2 = cand_h_log2[r_seq];
      ipass.region = entry_fwd_region[ir];
      ipass.entry = ir;
    end
  end

  // -------------------------------------------------------------------------
  // Column release

  // A column pass reads the last row pair in beat h/4 - 1 of its first
  // column, at quad 0, the first tile of that pair to be written. Feeds,
  // engines and result registers never stall and row work is never dropped, so
  // that write comes a fixed time after the row pass started, and a countdown
  // releases the column pass so that this read comes just after it. A buffer
  // read sees a write of the cycle before.
  localparam int SEGMENTS = 2 / LINE_UNITS;
  localparam int FEED_DEPTH = BUFFER_READ_LATENCY + 1;

  function automatic int quads(input logic [2:0] side_log2);
    return 1 << (int'(side_log2) - 2);
  endfunction

  // Forward, counted from the grant of the candidate's last row job: its last
  // segment reaches the engine after the grant cycle and the read path, and
  // the engine's first tile leaves LATENCY cycles later. The result register
  // writes it, and the read may follow a cycle after. With the last-tile
  // bypass the read may come so early that the beat enters the engine
  // BYPASS_DELAY cycles after the tile left it. The critical read comes
  // count + 5 + h/4 cycles after the grant (grant flag, load, ready flag,
  // entered flag, feed active, column grant, then the column's beats).
  function automatic logic [5:0] forward_release(input logic [2:0] w_log2, input logic [2:0] h_log2);
    int critical;
    critical = 1 + FEED_DEPTH + quads(w_log2) * (SEGMENTS - 1) + engine_latency(1'b0);
    critical += tile_bypass(w_log2, h_log2) ? BYPASS_DELAY - FEED_DEPTH : 2;
    return 6'(critical - 5 - quads(h_log2));
  endfunction

  // Inverse, counted from the row pass's issue. The inverse transpose packs
  // four tiles into a word under a lane mask (four quads of a row pair, or
  // at 8 wide two pairs, or at 4 wide four pairs), and a read and a write of
  // one word in the same cycle are left undefined for the macro. So the first
  // read of the last word waits for the last write into it. That read is beat
  // h/4 - 1 of the first column, or at 4 wide the beat of the word's first
  // pair. With the last-tile bypass that read does not read the word and may
  // come so early that the beat enters the engine BYPASS_DELAY cycles after
  // the tile left it. It comes count + 4 cycles plus its beat after the
  // issue (load flag, load, ready flag, column issue).
  function automatic logic [8:0] inverse_release(input logic [2:0] w_log2, input logic [2:0] h_log2);
    int last_pair;
    int lane;
    int word_rest;
    int word_beat;
    int critical;
    last_pair = quads(h_log2) * 2 - 1;
    lane = (last_pair * quads(w_log2)) % 4;
    word_rest = 3 - lane < quads(w_log2) - 1 ? 3 - lane : quads(w_log2) - 1;
    word_beat = w_log2 == 3'd2 ? (last_pair / 4) * 2 : quads(h_log2) - 1;
    critical = 1 + last_pair * quads(w_log2) * SEGMENTS + quads(w_log2) * (SEGMENTS - 1) + FEED_DEPTH
             + engine_latency(1'b1);
    critical += tile_bypass(w_log2, h_log2) ? BYPASS_DELAY - FEED_DEPTH : 1 + word_rest + 1;
    return 9'(critical - 4 - word_beat);
  endfunction

  // Forward: one countdown per row-store half, since a half takes the next
  // candidate's rows only after the last column read of the one before
  logic [1:0] rows_wait;
  logic [1:0][SEQ_W-1:0] rows_wait_seq;
  logic [1:0][5:0] rows_wait_count;
  logic [1:0] rows_ready;

  for (genvar h = 0; h < 2; h++) begin : g_rows_wait
    assign rows_ready[h] = rows_wait[h] && rows_wait_count[h] == '0;

    always_ff @(posedge clk) begin
      if (rst) begin
        rows_wait[h] <= 1'b0;
        rows_wait_seq[h] <= '0;
        rows_wait_count[h] <= '0;
      end else if (rows_granted && rows_granted_seq[0] == 1'(h)) begin
        rows_wait[h] <= 1'b1;
        rows_wait_seq[h] <= rows_granted_seq;
        rows_wait_count[h] <= forward_release(cand_w_log2[rows_granted_seq], cand_h_log2[rows_granted_seq]);
      end else if (rows_ready[h] || (header_grant && alloc_seq == rows_wait_seq[h])) begin
        rows_wait[h] <= 1'b0;
      end else if (rows_wait[h]) begin
        rows_wait_count[h] <= rows_wait_count[h] - 6'd1;
      end
    end
  end

  // Inverse: one countdown, for the row pass issued last. An older entry's
  // column pass waits for its rows to be written, while the engine runs the
  // newer row pass. The load is registered off the issue, and reuse of the
  // entry cancels it.
  logic release_load;
  logic [ENTRY_W-1:0] load_entry;
  logic [ENTRY_W-1:0] release_entry;
  logic release_wait;
  logic [8:0] release_count;
  logic release_ready;
  logic release_bypass;
  logic [SEQ_W-1:0] load_seq;

  assign load_seq = entry_seq[load_entry];
  assign release_ready = release_wait && release_count == '0;

  // The entry moves to the countdown with its load, so a countdown that ends
  // in the load cycle still marks its own entry
  always_ff @(posedge clk) begin
    if (rst) begin
      release_load <= 1'b0;
      load_entry <= '0;
      release_entry <= '0;
      release_wait <= 1'b0;
      release_count <= '0;
      release_bypass <= 1'b0;
    end else begin
      release_load <= r_issue;
      if (r_issue) begin
        load_entry <= ir;
      end
      if (release_load) begin
        release_entry <= load_entry;
        release_wait <= 1'b1;
        release_count <= inverse_release(cand_w_log2[load_seq], cand_h_log2[load_seq]);
        release_bypass <= tile_bypass(cand_w_log2[load_seq], cand_h_log2[load_seq]);
      end else if (release_ready || (fcol_issue && wr == release_entry)) begin
        release_wait <= 1'b0;
      end else if (release_wait) begin
        release_count <= release_count - 9'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Retire and completion

  logic [SEQ_W-1:0] cmp_seq;
  logic retire;
  logic cmp_pending;
  logic complete_empty;
  logic complete_now;
  logic best_known;
  logic md_result_out;
  logic [3:0] best_type;
  logic [31:0] best_cost;
  logic win;

  assign cmp_seq = cmp_ptr[SEQ_W-1:0];

  // The candidate completed a cycle ago, and the one two places after it,
  // which may follow it through its residual half
  logic closing_result;
  logic [SEQ_W:0] closed_ptr;
  logic [SEQ_W-1:0] closed_seq;
  logic [SEQ_W-1:0] follower;

  always_ff @(posedge clk) begin
    if (complete_now) begin
      closed_ptr <= cmp_ptr;
    end
  end

  assign closed_seq = closed_ptr[SEQ_W-1:0];
  assign follower = closed_seq + SEQ_W'(2);
  assign cmp_pending = cmp_ptr != alloc_ptr && !cand_complete[cmp_seq];
  // The retire pointer is kept one-hot beside its count, so that the entry it
  // names is read through AND-OR terms rather than through a decoder of rt
  logic [ENTRIES-1:0] rt_select;
  logic rt_decided;
  logic rt_aborted;
  logic rt_last;
  logic [SEQ_W-1:0] rt_seq;
  logic [3:0] rt_type;
  logic [31:0] rt_cost;
  logic [3:0] rt_slot;

  always_comb begin
    rt_decided = 1'b0;
    rt_aborted = 1'b0;
    rt_last = 1'b0;
    rt_seq = '0;
    rt_type = '0;
    rt_cost = '0;
    rt_slot = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (rt_select[e]) begin
        rt_decided = rt_decided | entry_decided[e];
        rt_aborted = rt_aborted | entry_aborted[e];
        rt_last = rt_last | entry_last[e];
        rt_seq = rt_seq | entry_seq[e];
        rt_type = rt_type | entry_type[e];
        rt_cost = rt_cost | entry_cost[e];
        rt_slot = rt_slot | entry_slot[e];
      end
    end
  end

  assign retire = rt_ptr != ic_ptr && rt_decided && cmp_pending && rt_seq == cmp_seq;
  assign win = !rt_aborted;
  assign complete_empty = !retire && cmp_pending && cand_input_done[cmp_seq] && cand_abandon[cmp_seq]
                       && fcol_ptr != cmp_ptr;
  assign complete_now = (retire && rt_last) || complete_empty;

  // The pool takes each decision a cycle after the retire
  always_ff @(posedge clk) begin
    if (rst) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= retire;
    end
  end

  always_ff @(posedge clk) begin
    decide_win <= win;
    decide_slot <= rt_slot;
    decide_class <= cand_class[rt_seq];
  end

  // -------------------------------------------------------------------------
  // State

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_valid <= '0;
      cand_complete <= '0;
      half_busy <= '0;
      alloc_ptr <= '0;
      fcol_ptr <= '0;
      cmp_ptr <= '0;
      out_ptr <= '0;
      fcol_entered <= 1'b0;
      wr_ptr <= '0;
      ir_ptr <= '0;
      ic_ptr <= '0;
      rs_ptr <= '0;
      rt_ptr <= '0;
      rt_select <= ENTRIES'(1);
      fwd_free <= '1;
      inv_free <= '1;
      best_known <= 1'b0;
      follow_active <= '0;
    end else begin
      // Completion. The residual half is released a cycle later, from registers.
      if (complete_now) begin
        cand_complete[cmp_seq] <= 1'b1;
        cmp_ptr <= cmp_ptr + 1'b1;
      end
      if (closing_result) begin
        if (cand_half[closed_seq]) begin
          half_busy[closed_seq[0]] <= cand_valid[follower] && cand_half[follower] && !cand_complete[follower]
                                   && (alloc_ptr - closed_ptr) > (SEQ_W+1)'(2);
        end
        follow_active[follower] <= 1'b0;
      end
      // Header grant, after the release so that a follower granted as its
      // leader's half is released keeps the half
      if (header_grant) begin
        cand_valid[alloc_seq] <= 1'b1;
        cand_complete[alloc_seq] <= 1'b0;
        alloc_ptr <= alloc_ptr + 1'b1;
        if (!header_no_work) begin
          half_busy[alloc_seq[0]] <= 1'b1;
        end
        follow_active[alloc_seq] <= !header_no_work && half_busy[alloc_seq[0]] && !(closing_result && closed_seq == leader);
      end

      // Forward column pointer
      if (fcol_skip) begin
        fcol_ptr <= fcol_ptr + 1'b1;
      end else if (fcol_enter) begin
        fcol_entered <= 1'b1;
      end else if (fcol_issue && fcol_rest == 16'h0000) begin
        fcol_entered <= 1'b0;
        fcol_ptr <= fcol_ptr + 1'b1;
      end

      // Type table
      if (fcol_issue) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
      if (r_skip || r_issue) begin
        ir_ptr <= ir_ptr + 1'b1;
      end
      if (c_skip || c_issue) begin
        ic_ptr <= ic_ptr + 1'b1;
      end
      if (done_valid) begin
        rs_ptr <= rs_ptr + 1'b1;
      end
      if (retire) begin
        rt_ptr <= rt_ptr + 1'b1;
        rt_select <= {rt_select[ENTRIES-2:0], rt_select[ENTRIES-1]};
      end

      // Regions: a forward region is released once the inverse row pass has read
      // it, an inverse region once the column pass has. An aborted column pass
      // can report its end after its entry has retired and been reused, so an
      // inverse region is released with the class recorded when it was taken.
      fwd_free <= (fwd_free
                   | (r_skip ? region_group(entry_fwd_region[ir], r_class) : 8'h00)
                   | (ipass_done && ipass_done_kind == PASS_ROW
                      ? region_group(entry_fwd_region[ipass_done_entry], entry_class(ipass_done_entry)) : 8'h00))
                  & ~(fcol_issue ? region_group(fcol_region[2:0], fcol_class) : 8'h00);
      inv_free <= (inv_free
                   | (c_skip && entry_inv_held[ic] ? region_group(entry_inv_region[ic], entry_inv_class[ic]) : 8'h00)
                   | (ipass_done && ipass_done_kind == PASS_COLUMN
                      ? region_group(entry_inv_region[ipass_done_entry], entry_inv_class[ipass_done_entry]) : 8'h00))
                  & ~(r_issue ? region_group(r_region[2:0], r_class) : 8'h00);

      // Best type of the candidate being retired
      if (retire && win) begin
        best_known <= !rt_last;
      end else if (complete_now) begin
        best_known <= 1'b0;
      end

      if (packet_done) begin
        cand_valid[out_ptr[SEQ_W-1:0]] <= 1'b0;
        out_ptr <= out_ptr + 1'b1;
      end

    end
  end

  function automatic logic [1:0] entry_class(input logic [ENTRY_W-1:0] entry);
    return cand_class[entry_seq[entry]];
  endfunction

  always_ff @(posedge clk) begin
    if (header_grant) begin
      cand_size[alloc_seq] <= header.size;
      cand_w_log2[alloc_seq] <= header.w_log2;
      cand_h_log2[alloc_seq] <= header.h_log2;
      cand_mask[alloc_seq] <= header.mask;
      cand_row_kinds[alloc_seq] <= header.row_kinds;
      cand_qindex[alloc_seq] <= header.qindex;
      cand_lambda[alloc_seq] <= header.lambda;
      cand_block[alloc_seq] <= header.block;
      cand_tag[alloc_seq] <= header.candidate;
      cand_class[alloc_seq] <= granule_class(header.w_log2, header.h_log2);
      cand_bank[alloc_seq] <= header.bank;
      cand_half[alloc_seq] <= !header_no_work;
      cand_map[alloc_seq] <= !header_no_work && half_busy[alloc_seq[0]] && !cand_map[leader];
    end
    for (int s = 0; s < CANDS; s++) begin
      if (header_grant && alloc_seq == SEQ_W'(s)) begin
        cand_input_done[s] <= 1'b0;
        cand_rows_ready[s] <= 1'b0;
        cand_abandon[s] <= header_no_work;
        cand_error[s] <= header_no_work;
      end else begin
        if (end_valid && end_seq == SEQ_W'(s)) begin
          cand_input_done[s] <= 1'b1;
          cand_abandon[s] <= cand_abandon[s] | end_abandon;
          cand_error[s] <= cand_error[s] | end_error;
        end
        for (int h = 0; h < 2; h++) begin
          if (rows_ready[h] && rows_wait_seq[h] == SEQ_W'(s)) begin
            cand_rows_ready[s] <= 1'b1;
          end
        end
      end
    end
  end

  // Forward pointer's remaining types
  always_ff @(posedge clk) begin
    if (fcol_enter) begin
      fcol_remaining <= cand_mask[fcol_seq];
      fcol_type <= lowest(cand_mask[fcol_seq]);
      fcol_first <= 1'b1;
    end else if (fcol_issue) begin
      fcol_remaining <= fcol_rest;
      fcol_type <= lowest(fcol_rest);
      fcol_first <= 1'b0;
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (fcol_issue) begin
      entry_seq[wr] <= fcol_seq;
      entry_type[wr] <= fcol_type;
      entry_first[wr] <= fcol_first;
      entry_last[wr] <= fcol_rest == 16'h0000;
      entry_fwd_region[wr] <= fcol_region[2:0];
      entry_slot[wr] <= alloc_slot;
    end
    if (r_issue) begin
      entry_inv_region[ir] <= r_region[2:0];
      entry_inv_class[ir] <= r_class;
    end
    if (done_valid) begin
      entry_cost[rs] <= done_cost;
      entry_aborted[rs] <= done_aborted;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_fcol_written <= '0;
      entry_irow_written <= '0;
      entry_irow_early <= '0;
      entry_irow_bypass <= '0;
      entry_killed <= '0;
      entry_decided <= '0;
      entry_inv_held <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (fcol_issue && wr == ENTRY_W'(e)) begin
          entry_fcol_written[e] <= 1'b0;
          entry_irow_written[e] <= 1'b0;
          entry_irow_early[e] <= 1'b0;
          entry_irow_bypass[e] <= 1'b0;
          entry_killed[e] <= 1'b0;
          entry_decided[e] <= 1'b0;
          entry_inv_held[e] <= 1'b0;
        end else begin
          if (fcol_written && fcol_written_entry == ENTRY_W'(e)) begin
            entry_fcol_written[e] <= 1'b1;
          end
          if (irow_written && irow_written_entry == ENTRY_W'(e)) begin
            entry_irow_written[e] <= 1'b1;
          end
          // A release shortened for the last-tile bypass holds only while no
          // other row pass has been issued since its own: the feed serves
          // the bypass only to a column pass that follows its own row pass.
          // A row pass issued in the cycle the countdown ends, or one before,
          // would otherwise let the column pass follow it unserved. The
          // load comes a cycle after the issue, while the feed is still busy
          // with that row pass, so the column pass cannot slip in between.
          // For an issue the cycle before, the load meets the countdown's
          // end, so the flag is then not set at all.
          if (release_load && load_entry != ENTRY_W'(e)
              && (entry_irow_bypass[e] || (release_ready && release_entry == ENTRY_W'(e) && release_bypass))) begin
            entry_irow_early[e] <= 1'b0;
          end else if (release_ready && release_entry == ENTRY_W'(e)) begin
            entry_irow_early[e] <= 1'b1;
            entry_irow_bypass[e] <= release_bypass;
          end
          if (abort_valid && abort_tag == {entry_seq[e], entry_type[e]}) begin
            entry_killed[e] <= 1'b1;
          end
          if (done_valid && rs == ENTRY_W'(e)) begin
            entry_decided[e] <= 1'b1;
          end
          if (r_issue && ir == ENTRY_W'(e)) begin
            entry_inv_held[e] <= 1'b1;
          end
        end
      end
    end
  end

  // The best type and cost follow a winning retire a cycle later, from
  // registers (the pool's decision flops tell a win), so that the retire
  // decision drives no enable of the best registers
  logic retire_win;
  logic [3:0] retired_type;
  logic [31:0] retired_cost;

  assign retire_win = decide_valid && decide_win;

  always_ff @(posedge clk) begin
    retired_type <= rt_type;
    retired_cost <= rt_cost;
    if (retire_win) begin
      best_type <= retired_type;
      best_cost <= retired_cost;
    end
  end

  // -------------------------------------------------------------------------
  // Result of a completed candidate. The coefficient buffer takes the last
  // decision a cycle after the retire and closes the candidate a cycle later.
  // The result is built in the cycle after the completion from registers: the
  // type and cost of the last retire if it won, else the best so far, and the
  // candidate's fields by the completed sequence number.

  logic has_winner;
  logic result_out;
  result_t out_result;
  logic [2:0] out_w_log2;
  logic [2:0] out_h_log2;

  always_ff @(posedge clk) begin
    if (rst) begin
      closing_result <= 1'b0;
      result_out <= 1'b0;
      md_result_out <= 1'b0;
      type_aborted <= 1'b0;
    end else begin
      closing_result <= complete_now;
      result_out <= closing_result;
      md_result_out <= closing_result;
      type_aborted <= retire && rt_aborted;
    end
  end

  always_ff @(posedge clk) begin
    if (complete_now) begin
      has_winner <= (retire && win) || (best_known && !complete_empty);
    end
  end

  always_ff @(posedge clk) begin
    if (closing_result) begin
      out_result.block <= cand_block[closed_seq];
      out_result.candidate <= cand_tag[closed_seq];
      out_result.size <= cand_size[closed_seq];
      out_result.error <= cand_error[closed_seq];
      out_result.no_winner <= !has_winner;
      out_result.tx_type <= !has_winner ? '0 : retire_win ? retired_type : best_type;
      out_result.cost <= !has_winner ? '0 : retire_win ? retired_cost : best_cost;
      out_w_log2 <= cand_w_log2[closed_seq];
      out_h_log2 <= cand_h_log2[closed_seq];
    end
  end

  assign close = result_out;
  assign result_valid = result_out;
  assign md_result_valid = md_result_out;
  assign result = out_result;
  assign result_levels = !out_result.no_winner;
  assign result_slot = best_slot;
  assign result_nonzero = out_result.no_winner ? 11'd0 : best_nonzero;
  assign result_w_log2 = out_w_log2;
  assign result_h_log2 = out_h_log2;

  // -------------------------------------------------------------------------
  // Residual reads of each candidate's last type, for its follower

  always_ff @(posedge clk) begin
    for (int c = 0; c < CANDS; c++) begin
      if (header_grant && alloc_seq == SEQ_W'(c)) begin
        reads_done[c] <= '0;
      end else if (sse_read && sse_read_seq == SEQ_W'(c) && entry_last[sse_read_entry]) begin
        reads_done[c] <= reads_done[c] + 8'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Memory BIST drain

  // The input opens again only once the end of the run has had time to cross
  // to the register file (two status snapshots), so that software sees BIST
  // busy fall before res_ready rises. The count survives the reinitialisation
  // that follows the run.
  localparam int REOPEN_DELAY = 48;

  logic [5:0] reopen_wait;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      reopen_wait <= '0;
    end else if (drain_request) begin
      reopen_wait <= 6'(REOPEN_DELAY);
    end else if (reopen_wait != '0) begin
      reopen_wait <= reopen_wait - 6'd1;
    end
  end

  assign closing = drain_request || reopen_wait != '0;
  assign drain_done = drain_request && input_closed && cand_valid == '0;

  assign candidate_done = closing_result;

  // The pool refreshes its registered choice while candidates are in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      pool_active <= 1'b0;
    end else begin
      pool_active <= cand_valid != '0;
    end
  end

  assign clock_enable = header_valid || end_valid || rows_granted || (|rows_wait) || release_load || release_wait
                     || rows_done || (|cand_valid) || closing
                     || fcol_written || irow_written || ipass_done || done_valid || closing_result || result_out
                     || decide_valid || type_aborted || packet_done;

  // Checks. They stay off until a reset has been applied, because a random
  // start state holds results and entries that no input made. The flag is
  // read by the checks alone, so synthesis removes it.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) result_out |-> best_valid == !out_result.no_winner)
    else $error("coefficient buffer's best slot disagrees with the result");
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) done_valid |-> done_tag == {entry_seq[rs], entry_type[rs]})
    else $error("SSE result out of entry order");
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) (retire && rt_last) |-> !complete_empty)
    else $error("two completions in one cycle");
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) rt_select == ENTRIES'(1) << rt)
    else $error("one-hot retire pointer disagrees with its count");
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) cand_valid == '0 |-> fwd_free == '1 && inv_free == '1)
    else $error("transpose granules still taken with no candidate in flight");
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) rows_done |-> cand_rows_ready[rows_done_seq])
    else $error("rows written before the column release");

  // A 32x32 column pass issued before its rows are written follows its own
  // row pass with no other row pass between, which is what the inverse feed
  // needs to serve it the held tile
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
                   c_issue && !entry_irow_written[ic] && tile_bypass(cand_w_log2[c_seq], cand_h_log2[c_seq])
                   |-> load_entry == ic)
    else $error("early 32x32 column pass not behind its own row pass");

endmodule
