// Candidate input. The pins land in free-running flops, and a two-entry skid
// buffer behind them lets res_ready come from a flop. Headers are decoded and
// handed to the sequencer, residual beats are clamped, checked against the
// framing rules and written to the residual buffer and to a two-slot line-pair
// buffer, from which every row kind of a pair is replayed to the forward engine
// before the slot takes a new pair. With one line unit in the engine each job
// is streamed twice, once for each line of the pair.
module rdo_input
  import rdo_pkg::*;
  import rdo_datapath_pkg::*;
(
  input  logic clk,
  input  logic gated_clk,
  input  logic rst,
  input  logic port_rst,
  output logic clock_enable,

  // Pins
  input  logic res_valid,
  input  logic res_last,
  input  logic [127:0] res_data,
  output logic res_ready,

  // Cost table bank active when a beat is taken, and the banks of headers
  // that wait here
  input  logic active_bank,
  output logic [1:0] banks_held,

  // Drain for the memory BIST
  input  logic closing,
  output logic closed,

  // Candidates
  output logic header_valid,
  output header_t header,
  input  logic header_grant,
  input  logic [SEQ_W-1:0] grant_seq,
  output logic end_valid,
  output logic [SEQ_W-1:0] end_seq,
  output logic end_abandon,
  output logic end_error,

  // A 32x32 candidate that follows an earlier one through its residual half
  // may write beats below this count
  input  logic [(1<<SEQ_W)-1:0][7:0] follow_limit,
  input  logic [(1<<SEQ_W)-1:0] follow_active,

  // Residual buffer
  output logic res_write,
  output logic [SEQ_W-1:0] res_write_seq,
  output logic [3:0] res_write_pair,
  output logic [2:0] res_write_quad,
  output logic [2:0] res_write_w_log2,
  output logic [127:0] res_write_data,

  // Row jobs for the forward engine
  output logic job_valid,
  output row_job_t job,
  input  logic job_grant,
  output logic row_beat_valid,
  output row_job_t row_beat_job,
  output logic row_beat_segment,
  output logic [127:0] row_beat_data,

  // Sticky status events
  output logic framing_event,
  output logic empty_event,
  output logic clamp_event,
  output logic size_event
);

  typedef enum logic [2:0] {
    S_HEADER,
    S_DECODE,
    S_GRANT,
    S_BEATS,
    S_SKIP,
    S_DISCARD
  } state_t;

  // Pin flops
  logic pin_valid;
  logic pin_last;
  logic [127:0] pin_data;
  logic pin_bank;
  logic ready_seen;
  logic pin_taken;

  always_ff @(posedge clk) begin
    pin_valid <= res_valid;
    pin_last <= res_last;
    pin_data <= res_data;
    pin_bank <= active_bank;
    ready_seen <= res_ready;
  end

  assign pin_taken = pin_valid & ready_seen;

  // Skid buffer
  logic ready_q;
  logic [1:0][129:0] skid;
  logic [1:0] skid_count;
  logic skid_read;
  logic skid_write;
  logic head_valid;
  logic [129:0] head;
  logic pop;
  logic push;
  logic pop_skid;
  logic [1:0] skid_count_next;

  assign head_valid = skid_count != 2'd0 || pin_taken;
  assign head = skid_count != 2'd0 ? skid[skid_read] : {pin_bank, pin_last, pin_data};
  assign pop_skid = pop && skid_count != 2'd0;
  assign push = pin_taken && !(pop && skid_count == 2'd0);
  assign skid_count_next = skid_count + 2'(push) - 2'(pop_skid);

  // Candidate boundaries as the beats are taken at the pins. A drain for the
  // memory BIST lowers res_ready so that no beat after a candidate's last is
  // taken, which the parse stage behind the skid buffer learns too late.
  // Inside a candidate the drain takes one beat at a time, because any beat
  // may carry the res_last that ends it early or ends a discard, and res_ready
  // is a flop that the pin flops see a cycle late.
  typedef enum logic [1:0] {
    T_HEADER,
    T_BEATS,
    T_DISCARD
  } track_t;

  track_t track;
  track_t track_now;
  logic [7:0] track_left;
  logic [7:0] left_now;
  logic [3:0] pin_size;
  logic close_now;

  assign pin_size = pin_data[HDR_SIZE_LSB +: 4];

  always_comb begin
    track_now = track;
    left_now = track_left;
    if (pin_taken) begin
      case (track)
        T_HEADER: begin
          if (!pin_last) begin
            if (pin_size >= 4'(SIZE_CODES)) begin
              track_now = T_DISCARD;
            end else begin
              track_now = T_BEATS;
              left_now = 8'(16'd1 << (size_w_log2(pin_size) + size_h_log2(pin_size) - 3'd3));
            end
          end
        end
        T_BEATS: begin
          if (pin_last) begin
            track_now = T_HEADER;
          end else if (track_left == 8'd1) begin
            track_now = T_DISCARD;
          end else begin
            left_now = track_left - 8'd1;
          end
        end
        default: begin
          if (pin_last) begin
            track_now = T_HEADER;
          end
        end
      endcase
    end
  end

  // Boundary test without the header's size
  logic at_boundary;

  assign at_boundary = track == T_HEADER ? !(pin_taken && !pin_last) : (pin_taken && pin_last);
  assign close_now = closing && (at_boundary || ready_q);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      track <= T_HEADER;
    end else begin
      track <= track_now;
    end
  end

  always_ff @(posedge gated_clk) begin
    track_left <= left_now;
  end

  // Candidate state
  state_t state;
  state_t state_next;
  logic [HDR_CANDIDATE_LSB+7:0] header_beat;
  logic header_last;
  logic header_bank;
  header_t decoded;
  logic [SEQ_W-1:0] seq;
  logic [7:0] beat_count;
  logic [7:0] beat_total;
  logic discard_ends;

  // Beat stage: popped beat on its way to the buffers
  logic stage_valid;
  logic [127:0] stage_data;
  logic [SEQ_W-1:0] stage_seq;
  logic [3:0] stage_pair;
  logic [2:0] stage_quad;
  logic [2:0] stage_w_log2;
  logic [2:0] stage_h_log2;
  logic [3:0] stage_kinds;
  logic stage_slot;
  logic stage_pair_done;
  logic stage_final;
  logic stage_check_only;

  // Line-pair buffer
  logic [1:0][7:0][127:0] line_data;
  logic [1:0] slot_full;
  logic [1:0] slot_draining;
  logic [1:0][3:0] slot_read_count;
  logic [1:0][3:0] slot_kinds;
  logic [1:0][1:0] slot_kind_index;
  row_job_t slot_job [2];
  logic fill_slot;
  logic offer_slot;

  // Position of the next beat
  logic [2:0] beat_quad;
  logic [3:0] beat_pair;
  logic beat_final;
  logic beat_pair_done;
  logic beat_allowed;
  logic follow_ok;
  logic [2:0] quad_mask;

  assign quad_mask = 3'((8'd1 << (decoded.w_log2 - 3'd2)) - 8'd1);
  assign beat_quad = beat_count[2:0] & quad_mask;
  assign beat_pair = 4'(beat_count >> (decoded.w_log2 - 3'd2));
  assign beat_final = beat_count == beat_total - 8'd1;
  assign beat_pair_done = beat_quad == quad_mask;
  // The follow limit only grows, so a limit a cycle old is safe. The compare
  // leaves room for a beat taken in this cycle, and a new candidate starts
  // without room until its own limit has been looked at.
  logic follow_room;

  always_ff @(posedge gated_clk) begin
    follow_room <= state == S_BEATS && {1'b0, beat_count} + 9'd1 < {1'b0, follow_limit[seq]};
  end

  assign follow_ok = !follow_active[seq] || follow_room;

  // A slot takes a beat once the last job of its previous pair has read that position
  assign beat_allowed = !slot_full[fill_slot]
                     && (!slot_draining[fill_slot] || {1'b0, beat_quad} < slot_read_count[fill_slot])
                     && follow_ok;

  // Header decode
  header_t decode;
  logic size_valid;
  logic [15:0] allowed;
  logic [15:0] effective;
  logic [3:0] kinds;

  always_comb begin
    size_valid = header_beat[HDR_SIZE_LSB +: 4] < 4'(SIZE_CODES);
    decode.size = header_beat[HDR_SIZE_LSB +: 4];
    decode.w_log2 = size_w_log2(decode.size);
    decode.h_log2 = size_h_log2(decode.size);
    allowed = (decode.w_log2 == 3'd5 || decode.h_log2 == 3'd5) ? 16'h0201 : 16'hFFFF;
    effective = size_valid ? header_beat[HDR_MASK_LSB +: 16] & allowed : 16'h0000;
    kinds = '0;
    for (int t = 0; t < 16; t++) begin
      if (effective[t]) begin
        kinds[type_row_kind(4'(t))] = 1'b1;
      end
    end
    decode.mask = effective;
    decode.row_kinds = kinds;
    decode.qindex = header_beat[HDR_QINDEX_LSB +: 8];
    decode.lambda = header_beat[HDR_LAMBDA_LSB +: 16];
    decode.block = header_beat[HDR_BLOCK_LSB +: 8];
    decode.candidate = header_beat[HDR_CANDIDATE_LSB +: 8];
    decode.size_error = !size_valid;
    decode.empty_mask = size_valid && effective == 16'h0000;
    decode.bank = header_bank;
  end

  assign header_valid = state == S_GRANT;
  assign header = decoded;

  // Clamp to the 8-bit video residual range
  logic [127:0] clamped;
  logic [7:0] out_of_range;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [15:0] sample;
      logic high;
      logic low;
      sample = stage_data[16*k +: 16];
      high = !sample[15] && (|sample[14:8]);
      low = sample[15] && (!(&sample[14:8]) || sample[7:0] == 8'h00);
      out_of_range[k] = high || low;
      clamped[16*k +: 16] = high ? 16'sd255 : (low ? -16'sd255 : sample);
    end
  end

  // Pop and state
  always_comb begin
    pop = 1'b0;
    state_next = state;
    case (state)
      S_HEADER: begin
        if (head_valid) begin
          pop = 1'b1;
          state_next = S_DECODE;
        end
      end
      S_DECODE: begin
        state_next = S_GRANT;
      end
      S_GRANT: begin
        if (header_grant) begin
          if (header_last) begin
            state_next = S_HEADER;
          end else if (decoded.size_error) begin
            state_next = S_DISCARD;
          end else if (decoded.empty_mask) begin
            state_next = S_SKIP;
          end else begin
            state_next = S_BEATS;
          end
        end
      end
      S_BEATS: begin
        if (head_valid && beat_allowed) begin
          pop = 1'b1;
          if (head[128] || beat_final) begin
            state_next = (beat_final && !head[128]) ? S_DISCARD : S_HEADER;
          end
        end
      end
      S_SKIP: begin
        if (head_valid) begin
          pop = 1'b1;
          if (head[128] || beat_final) begin
            state_next = (beat_final && !head[128]) ? S_DISCARD : S_HEADER;
          end
        end
      end
      default: begin
        if (head_valid) begin
          pop = 1'b1;
          if (head[128]) begin
            state_next = S_HEADER;
          end
        end
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      state <= S_HEADER;
      skid_count <= '0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
      ready_q <= 1'b0;
      beat_count <= '0;
      discard_ends <= 1'b0;
    end else begin
      state <= state_next;
      skid_count <= skid_count_next;
      if (pop_skid) begin
        skid_read <= ~skid_read;
      end
      if (push) begin
        skid_write <= ~skid_write;
      end
      ready_q <= (2'(skid_count_next) + 2'(ready_q) <= 2'd1) && !close_now;
      if (state == S_GRANT) begin
        beat_count <= '0;
        discard_ends <= decoded.size_error;
      end else if (pop && (state == S_BEATS || state == S_SKIP)) begin
        beat_count <= beat_count + 8'd1;
      end
      if (state == S_DISCARD && pop && head[128]) begin
        discard_ends <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (push) begin
      skid[skid_write] <= {pin_bank, pin_last, pin_data};
    end
    if (state == S_HEADER) begin
      header_beat <= head[HDR_CANDIDATE_LSB+7:0];
      header_last <= head[128];
      header_bank <= head[129];
    end
    if (state == S_DECODE) begin
      decoded <= decode;
      beat_total <= 8'(16'd1 << (decode.w_log2 + decode.h_log2 - 3'd3));
    end
    if (state == S_GRANT && header_grant) begin
      seq <= grant_seq;
    end
  end

  assign res_ready = ready_q & ~port_rst;

  // Candidate end: the final beat by count, an early res_last, or the res_last
  // that closes an invalid size code
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      end_valid <= 1'b0;
      end_abandon <= 1'b0;
      end_error <= 1'b0;
      framing_event <= 1'b0;
      empty_event <= 1'b0;
      size_event <= 1'b0;
    end else begin
      end_valid <= 1'b0;
      end_abandon <= 1'b0;
      end_error <= 1'b0;
      framing_event <= 1'b0;
      empty_event <= state == S_DECODE && decode.empty_mask;
      size_event <= state == S_DECODE && decode.size_error;
      if (state == S_GRANT && header_grant && header_last) begin
        end_valid <= 1'b1;
        end_abandon <= 1'b1;
        end_error <= 1'b1;
        framing_event <= !decoded.size_error;
      end
      if ((state == S_BEATS || state == S_SKIP) && pop && (head[128] || beat_final)) begin
        end_valid <= 1'b1;
        end_abandon <= !beat_final || state == S_SKIP;
        end_error <= !(beat_final && head[128]) || state == S_SKIP;
        framing_event <= !(beat_final && head[128]);
      end
      if (state == S_DISCARD && pop && head[128] && discard_ends) begin
        end_valid <= 1'b1;
        end_abandon <= 1'b1;
        end_error <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state == S_GRANT) begin
      end_seq <= header_grant ? grant_seq : seq;
    end
  end

  // Beat stage
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= pop && (state == S_BEATS || state == S_SKIP) && !(head[128] && !beat_final);
    end
  end

  // Qualified by stage_valid, so loaded every cycle to keep pop off the enables
  always_ff @(posedge gated_clk) begin
    begin
      stage_data <= head[127:0];
      stage_seq <= seq;
      stage_pair <= beat_pair;
      stage_quad <= beat_quad;
      stage_w_log2 <= decoded.w_log2;
      stage_h_log2 <= decoded.h_log2;
      stage_kinds <= decoded.row_kinds;
      stage_slot <= fill_slot;
      stage_pair_done <= beat_pair_done;
      stage_final <= beat_final;
      stage_check_only <= state == S_SKIP;
    end
  end

  // A clamp counts only for a candidate that arrives whole. The range check of
  // each sample is registered first and counted a cycle later, so that each
  // check sits beside its sample's data and the count beside the parser. The
  // count of a final beat still comes before the next header's grant.
  logic clamp_pending;
  logic check_valid;
  logic check_final;
  logic [7:0] check_range;
  logic check_clamped;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      check_valid <= 1'b0;
      clamp_event <= 1'b0;
      clamp_pending <= 1'b0;
      res_write <= 1'b0;
    end else begin
      check_valid <= stage_valid;
      clamp_event <= check_valid && check_final && (clamp_pending || check_clamped);
      if (state == S_GRANT || (check_valid && check_final)) begin
        clamp_pending <= 1'b0;
      end else if (check_valid && check_clamped) begin
        clamp_pending <= 1'b1;
      end
      res_write <= stage_valid && !stage_check_only;
    end
  end

  always_ff @(posedge gated_clk) begin
    check_final <= stage_final;
    check_range <= out_of_range;
  end

  assign check_clamped = |check_range;

  always_ff @(posedge gated_clk) begin
    if (stage_valid) begin
      res_write_seq <= stage_seq;
      res_write_pair <= stage_pair;
      res_write_quad <= stage_quad;
      res_write_w_log2 <= stage_w_log2;
      res_write_data <= clamped;
    end
  end

  // Line-pair buffer fill
  logic stage_fill;

  assign stage_fill = stage_valid && !stage_check_only;

  always_ff @(posedge gated_clk) begin
    if (stage_fill) begin
      line_data[stage_slot][stage_quad] <= clamped;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      fill_slot <= 1'b0;
    end else if (pop && state == S_BEATS && beat_pair_done && !(head[128] && !beat_final)) begin
      fill_slot <= ~fill_slot;
    end
  end

  // Job offer: every kind of the oldest complete pair, in kind order
  kind_t offer_kind;
  logic [3:0] offer_kinds_left;

  always_comb begin
    offer_kind = KIND_IDTX;
    for (int k = 3; k >= 0; k--) begin
      if (slot_kinds[offer_slot][k]) begin
        offer_kind = kind_t'(k);
      end
    end
    offer_kinds_left = slot_kinds[offer_slot] & ~(4'd1 << offer_kind);
  end

  // A narrow pair can fill a slot while the slot's previous pair still streams
  // its last replay, which updates the slot by stream_slot alone. The slot's
  // jobs wait until that stream has ended, so that it never counts for the
  // new pair.
  assign job_valid = slot_full[offer_slot] && !slot_draining[offer_slot];

  always_comb begin
    job = slot_job[offer_slot];
    job.kind = offer_kind;
    job.kind_slot = slot_kind_index[offer_slot];
    job.last = slot_job[offer_slot].last && offer_kinds_left == 4'd0;
  end

  // Granted jobs wait so that their beats reach the feed with the column pass's
  // SRAM reads
  localparam int LEAD = BUFFER_READ_LATENCY - 1;

  logic [LEAD-1:0] delay_valid;
  row_job_t delay_job [LEAD];
  logic [LEAD-1:0] delay_slot;
  logic [LEAD-1:0] delay_drain;

  localparam logic LAST_SEGMENT = LINE_UNITS == 1;

  logic stream_active;
  row_job_t stream_job;
  logic stream_slot;
  logic stream_drain;
  logic [2:0] stream_index;
  logic [2:0] stream_end;
  logic stream_segment;
  logic stream_line_end;

  assign stream_line_end = stream_index == stream_end;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[LEAD-2:0], job_grant};
    end
  end

  always_ff @(posedge gated_clk) begin
    delay_job[0] <= job;
    delay_slot[0] <= offer_slot;
    delay_drain[0] <= offer_kinds_left == 4'd0;
    for (int d = 1; d < LEAD; d++) begin
      delay_job[d] <= delay_job[d-1];
      delay_slot[d] <= delay_slot[d-1];
      delay_drain[d] <= delay_drain[d-1];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stream_active <= 1'b0;
    end else if (delay_valid[LEAD-1]) begin
      stream_active <= 1'b1;
    end else if (stream_line_end && stream_segment == LAST_SEGMENT) begin
      stream_active <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (delay_valid[LEAD-1]) begin
      stream_job <= delay_job[LEAD-1];
      stream_slot <= delay_slot[LEAD-1];
      stream_drain <= delay_drain[LEAD-1];
      stream_index <= '0;
      stream_segment <= 1'b0;
      stream_end <= 3'((8'd1 << (delay_job[LEAD-1].w_log2 - 3'd2)) - 8'd1);
    end else if (stream_active && stream_line_end && stream_segment != LAST_SEGMENT) begin
      stream_index <= '0;
      stream_segment <= 1'b1;
    end else if (stream_active) begin
      stream_index <= stream_index + 3'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      row_beat_valid <= 1'b0;
    end else begin
      row_beat_valid <= stream_active;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stream_active) begin
      row_beat_job <= stream_job;
      row_beat_segment <= stream_segment;
      row_beat_data <= line_data[stream_slot][stream_index];
    end
  end

  // Slot states
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      slot_full <= '0;
      slot_draining <= '0;
      slot_read_count <= '0;
      offer_slot <= 1'b0;
    end else begin
      if (stage_fill && stage_pair_done) begin
        slot_full[stage_slot] <= 1'b1;
      end
      if (job_grant) begin
        if (offer_kinds_left == 4'd0) begin
          slot_full[offer_slot] <= 1'b0;
          slot_draining[offer_slot] <= 1'b1;
          slot_read_count[offer_slot] <= '0;
          offer_slot <= ~offer_slot;
        end
      end
      // A replayed job frees each position with its second read
      if (stream_active && stream_drain && stream_segment == LAST_SEGMENT) begin
        slot_read_count[stream_slot] <= slot_read_count[stream_slot] + 4'd1;
        if (stream_line_end) begin
          slot_draining[stream_slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage_fill && stage_pair_done) begin
      slot_kinds[stage_slot] <= stage_kinds;
      slot_kind_index[stage_slot] <= '0;
      slot_job[stage_slot].seq <= stage_seq;
      slot_job[stage_slot].kind <= KIND_DCT;
      slot_job[stage_slot].kind_slot <= '0;
      slot_job[stage_slot].pair <= stage_pair;
      slot_job[stage_slot].w_log2 <= stage_w_log2;
      slot_job[stage_slot].h_log2 <= stage_h_log2;
      slot_job[stage_slot].last <= stage_final;
    end
    if (job_grant) begin
      slot_kinds[offer_slot] <= offer_kinds_left;
      slot_kind_index[offer_slot] <= slot_kind_index[offer_slot] + 2'd1;
    end
  end

  // A commit must not refill the bank of a header taken but not yet granted
  always_comb begin
    banks_held = '0;
    if (pin_taken) begin
      banks_held[pin_bank] = 1'b1;
    end
    for (int e = 0; e < 2; e++) begin
      if (2'(e) < skid_count) begin
        banks_held[skid[skid_read ^ 1'(e)][129]] = 1'b1;
      end
    end
    if (state == S_DECODE || state == S_GRANT) begin
      banks_held[header_bank] = 1'b1;
    end
  end

  // Quiet at a candidate boundary, with no beat on its way in
  assign closed = closing && track == T_HEADER && state == S_HEADER && skid_count == 2'd0 && !pin_taken
               && !ready_q && !ready_seen;

  assign clock_enable = pin_taken || skid_count != 2'd0 || state != S_HEADER || !ready_q || closing
                     || stage_valid || check_valid || res_write || clamp_pending || (|slot_full) || (|slot_draining) || (|delay_valid)
                     || stream_active || row_beat_valid || end_valid || clamp_event || empty_event
                     || size_event || framing_event;

endmodule
