// Rate, SSE, cost and early abort of the types of a candidate.
// Rate beats add level costs into a slot found by tag, and the slot's rate becomes the lambda
// term (lambda * rate) >> 4 once the type's last rate beat is in. The SSE of a type starts its
// running cost at that lambda term and adds each beat's squared errors, saturating at 2^32 - 1.
// After every SSE beat the running cost is compared with the candidate's best cost and with the
// threshold, and the type is aborted as soon as it reaches either.
module rdo_sse_rate
  import rdo_pkg::*;
#(
  parameter int RATE_SLOTS = 4
) (
  input  logic clk,
  input  logic rst,

  input  logic [15:0] lambda,
  input  logic [15:0][7:0] level_cost,
  input  logic [15:0][7:0] type_cost,
  input  logic [31:0] threshold,
  input  logic [7:0] threshold_block,
  input  logic [(1<<SEQ_W)-1:0][7:0] cand_block,

  input  logic rate_valid,
  input  tag_t rate_tag,
  input  logic [TILE_SAMPLES*4-1:0] rate_magnitude,
  input  logic rate_last,

  input  logic sse_valid,
  input  tag_t sse_tag,
  input  logic cand_start,
  input  logic [TILE_SAMPLES*SAMPLE_W-1:0] sse_recon,
  input  logic [TILE_SAMPLES*SAMPLE_W-1:0] sse_residual,
  input  logic sse_last,

  output logic done_valid,
  output tag_t done_tag,
  output logic [31:0] done_cost,
  output logic done_aborted,
  output logic abort_valid,
  output tag_t abort_tag,
  output logic best_valid,
  output logic [3:0] best_type,
  output logic [31:0] best_cost
);

  localparam int RATE_W = 18;
  localparam int BEAT_RATE_W = 12;
  localparam int LAMBDA_PRODUCT_W = RATE_W + 16;
  localparam int TERM_W = LAMBDA_PRODUCT_W - 4;
  localparam int DIFF_W = SAMPLE_W + 1;
  localparam int SQUARE_W = 2 * SAMPLE_W;
  localparam int BEAT_SSE_W = SQUARE_W + 3;
  localparam int SLOT_W = $clog2(RATE_SLOTS);

  typedef logic [15:0][LAMBDA_PRODUCT_W-1:0] lambda_rows_t;
  typedef logic [SAMPLE_W-1:0][SQUARE_W-1:0] square_rows_t;

  // Bits of the multiplier and square rows that can be 1
  function automatic lambda_rows_t lambda_live();
    lambda_rows_t live;
    for (int i = 0; i < 16; i++) begin
      live[i] = LAMBDA_PRODUCT_W'((1 << RATE_W) - 1) << i;
    end
    return live;
  endfunction

  function automatic square_rows_t square_live();
    square_rows_t live;
    for (int i = 0; i < SAMPLE_W; i++) begin
      live[i] = (SQUARE_W'((1 << (SAMPLE_W - i - 1)) - 1) << (2 * i + 2)) | (SQUARE_W'(1) << (2 * i));
    end
    return live;
  endfunction

  // Rate stage 1: level and type cost lookup
  logic cost_valid;
  logic cost_last;
  tag_t cost_tag;
  logic [15:0] cost_lambda;
  logic [TILE_SAMPLES-1:0][7:0] cost_level;
  logic [7:0] cost_type;

  always_ff @(posedge clk) begin
    if (rst) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= rate_valid;
    end
  end

  always_ff @(posedge clk) begin
    cost_last <= rate_last;
    cost_tag <= rate_tag;
    cost_lambda <= lambda;
    cost_type <= rate_last ? type_cost[rate_tag.tx_type] : '0;
    for (int k = 0; k < TILE_SAMPLES; k++) begin
      cost_level[k] <= level_cost[rate_magnitude[4*k +: 4]];
    end
  end

  // Rate stage 2: beat sum, with the type cost on the last beat
  logic [TILE_SAMPLES:0][BEAT_RATE_W-1:0] beat_rate_rows;
  logic [BEAT_RATE_W-1:0] beat_rate_sum;
  logic [BEAT_RATE_W-1:0] beat_rate_carry;
  logic sum_valid;
  logic sum_last;
  tag_t sum_tag;
  logic [15:0] sum_lambda;
  logic [BEAT_RATE_W-1:0] sum_rate;

  for (genvar k = 0; k < TILE_SAMPLES; k++) begin : beat_rate_row
    assign beat_rate_rows[k] = BEAT_RATE_W'(cost_level[k]);
  end
  assign beat_rate_rows[TILE_SAMPLES] = BEAT_RATE_W'(cost_type);

  rdo_quant_csa #(
    .ROWS(TILE_SAMPLES + 1),
    .WIDTH(BEAT_RATE_W),
    .REGISTERED(1'b0)
  ) u_rate_csa (
    .clk(clk),
    .rows(beat_rate_rows),
    .sum(beat_rate_sum),
    .carry(beat_rate_carry)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= cost_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_last <= cost_last;
    sum_tag <= cost_tag;
    sum_lambda <= cost_lambda;
    sum_rate <= beat_rate_sum + beat_rate_carry;
  end

  // Rate stage 3: add into the open slot of the tag, or open the lowest free slot.
  // A slot is used from its first rate beat until the first SSE beat of its type takes the
  // lambda term, closed once the last rate beat is in, and complete once the term is written.
  logic [RATE_SLOTS-1:0] slot_used;
  logic [RATE_SLOTS-1:0] slot_closed;
  logic [RATE_SLOTS-1:0] slot_complete;
  tag_t [RATE_SLOTS-1:0] slot_tag;
  logic [RATE_SLOTS-1:0][TERM_W-1:0] slot_value;

  logic [RATE_SLOTS-1:0] open_hit;
  logic [RATE_SLOTS-1:0] free_first;
  logic [RATE_SLOTS-1:0] rate_target;
  logic [RATE_W-1:0] rate_base;
  logic [RATE_W-1:0] rate_total;
  logic [SLOT_W-1:0] rate_slot;

  always_comb begin
    rate_base = '0;
    rate_slot = '0;
    for (int i = 0; i < RATE_SLOTS; i++) begin
      open_hit[i] = slot_used[i] && !slot_closed[i] && slot_tag[i] == sum_tag;
    end
    free_first = ~slot_used & (slot_used + 1'b1);
    rate_target = (|open_hit) ? open_hit : free_first;
    for (int i = 0; i < RATE_SLOTS; i++) begin
      if (open_hit[i]) begin
        rate_base = rate_base | slot_value[i][RATE_W-1:0];
      end
      if (rate_target[i]) begin
        rate_slot = rate_slot | SLOT_W'(i);
      end
    end
    rate_total = rate_base + RATE_W'(sum_rate);
  end

  // Lambda multiply: two carry-save trees of eight rows, then their four
  // vectors to two and the add, then the shift into the slot
  localparam lambda_rows_t LAMBDA_LIVE = lambda_live();

  logic multiply_valid;
  logic [SLOT_W-1:0] multiply_slot;
  logic [RATE_W-1:0] multiply_rate;
  logic [15:0] multiply_lambda;
  lambda_rows_t lambda_rows;
  logic partial_valid;
  logic [SLOT_W-1:0] partial_slot;
  logic [3:0][LAMBDA_PRODUCT_W-1:0] partial;
  logic [LAMBDA_PRODUCT_W-1:0] partial_sum;
  logic [LAMBDA_PRODUCT_W-1:0] partial_carry;
  logic [LAMBDA_PRODUCT_W-1:0] lambda_product;
  logic product_valid;
  logic [SLOT_W-1:0] product_slot;
  logic [TERM_W-1:0] product_term;

  always_ff @(posedge clk) begin
    if (rst) begin
      multiply_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      multiply_valid <= sum_valid && sum_last;
      partial_valid <= multiply_valid;
      product_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    multiply_slot <= rate_slot;
    multiply_rate <= rate_total;
    multiply_lambda <= sum_lambda;
    partial_slot <= multiply_slot;
    product_slot <= partial_slot;
    product_term <= lambda_product[LAMBDA_PRODUCT_W-1:4];
  end

  for (genvar i = 0; i < 16; i++) begin : lambda_row
    assign lambda_rows[i] = multiply_lambda[i] ? (LAMBDA_PRODUCT_W'(multiply_rate) << i) : '0;
  end

  rdo_quant_csa #(
    .ROWS(8),
    .WIDTH(LAMBDA_PRODUCT_W),
    .LIVE(LAMBDA_LIVE[7:0])
  ) u_lambda_low_csa (
    .clk(clk),
    .rows(lambda_rows[7:0]),
    .sum(partial[0]),
    .carry(partial[1])
  );

  rdo_quant_csa #(
    .ROWS(8),
    .WIDTH(LAMBDA_PRODUCT_W),
    .LIVE(LAMBDA_LIVE[15:8])
  ) u_lambda_high_csa (
    .clk(clk),
    .rows(lambda_rows[15:8]),
    .sum(partial[2]),
    .carry(partial[3])
  );

  rdo_quant_csa #(
    .ROWS(4),
    .WIDTH(LAMBDA_PRODUCT_W),
    .REGISTERED(1'b0)
  ) u_lambda_join_csa (
    .clk(clk),
    .rows(partial),
    .sum(partial_sum),
    .carry(partial_carry)
  );

  assign lambda_product = partial_sum + partial_carry;

  // SSE stage 1: error magnitudes
  logic diff_valid;
  logic diff_last;
  logic diff_start;
  tag_t diff_tag;
  logic [TILE_SAMPLES-1:0][SAMPLE_W-1:0] error_magnitude;
  logic [TILE_SAMPLES-1:0][SAMPLE_W-1:0] diff_magnitude;

  always_ff @(posedge clk) begin
    if (rst) begin
      diff_valid <= 1'b0;
    end else begin
      diff_valid <= sse_valid;
    end
  end

  always_ff @(posedge clk) begin
    diff_last <= sse_last;
    diff_start <= cand_start;
    diff_tag <= sse_tag;
    diff_magnitude <= error_magnitude;
  end

  for (genvar k = 0; k < TILE_SAMPLES; k++) begin : error
    logic [SAMPLE_W-1:0] recon_sample;
    logic [SAMPLE_W-1:0] residual_sample;
    logic [DIFF_W-1:0] recon;
    logic [DIFF_W-1:0] residual;
    logic [DIFF_W-1:0] forward;
    logic [DIFF_W-1:0] backward;

    assign recon_sample = sse_recon[k*SAMPLE_W +: SAMPLE_W];
    assign residual_sample = sse_residual[k*SAMPLE_W +: SAMPLE_W];
    assign recon = {recon_sample[SAMPLE_W-1], recon_sample};
    assign residual = {residual_sample[SAMPLE_W-1], residual_sample};
    assign forward = recon - residual;
    assign backward = residual - recon;
    assign error_magnitude[k] = forward[DIFF_W-1] ? backward[SAMPLE_W-1:0] : forward[SAMPLE_W-1:0];
  end

  // SSE stage 2: squares, carry-save.
  // Row i holds x[i] * (2^(2i) + sum over j > i of x[j] * 2^(i+j+1)).
  logic square_valid;
  logic square_last;
  logic square_start;
  tag_t square_tag;
  logic [2*TILE_SAMPLES-1:0][BEAT_SSE_W-1:0] square_terms;

  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= diff_valid;
    end
  end

  always_ff @(posedge clk) begin
    square_last <= diff_last;
    square_start <= diff_start;
    square_tag <= diff_tag;
  end

  for (genvar k = 0; k < TILE_SAMPLES; k++) begin : square
    logic [SAMPLE_W-1:0] x;
    square_rows_t rows;
    logic [SQUARE_W-1:0] sum;
    logic [SQUARE_W-1:0] carry;

    assign x = diff_magnitude[k];

    for (genvar i = 0; i < SAMPLE_W; i++) begin : row
      assign rows[i] = x[i] ? ((SQUARE_W'(x >> (i + 1)) << (2 * i + 2)) | (SQUARE_W'(1) << (2 * i))) : '0;
    end

    rdo_quant_csa #(
      .ROWS(SAMPLE_W),
      .WIDTH(SQUARE_W),
      .LIVE(square_live())
    ) u_square_csa (
      .clk(clk),
      .rows(rows),
      .sum(sum),
      .carry(carry)
    );

    assign square_terms[2*k] = BEAT_SSE_W'(sum);
    assign square_terms[2*k+1] = BEAT_SSE_W'(carry);
  end

  // SSE stage 3: sum of the lanes, carry-save, as two trees of four lanes each
  localparam int HALF_TERMS = TILE_SAMPLES;

  logic lanes_valid;
  logic lanes_last;
  logic lanes_start;
  tag_t lanes_tag;
  logic [3:0][BEAT_SSE_W-1:0] lanes_part;
  logic [BEAT_SSE_W-1:0] lanes_sum;
  logic [BEAT_SSE_W-1:0] lanes_carry;

  rdo_quant_csa #(
    .ROWS(HALF_TERMS),
    .WIDTH(BEAT_SSE_W),
    .LIVE({HALF_TERMS{BEAT_SSE_W'((64'd1 << SQUARE_W) - 1)}})
  ) u_lanes_low_csa (
    .clk(clk),
    .rows(square_terms[HALF_TERMS-1:0]),
    .sum(lanes_part[0]),
    .carry(lanes_part[1])
  );

  rdo_quant_csa #(
    .ROWS(HALF_TERMS),
    .WIDTH(BEAT_SSE_W),
    .LIVE({HALF_TERMS{BEAT_SSE_W'((64'd1 << SQUARE_W) - 1)}})
  ) u_lanes_high_csa (
    .clk(clk),
    .rows(square_terms[2*HALF_TERMS-1:HALF_TERMS]),
    .sum(lanes_part[2]),
    .carry(lanes_part[3])
  );

  // The two halves' four vectors to two, ahead of the add of stage 4
  rdo_quant_csa #(
    .ROWS(4),
    .WIDTH(BEAT_SSE_W),
    .REGISTERED(1'b0)
  ) u_lanes_join_csa (
    .clk(clk),
    .rows(lanes_part),
    .sum(lanes_sum),
    .carry(lanes_carry)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      lanes_valid <= 1'b0;
    end else begin
      lanes_valid <= square_valid;
    end
  end

  always_ff @(posedge clk) begin
    lanes_last <= square_last;
    lanes_start <= square_start;
    lanes_tag <= square_tag;
  end

  // SSE stage 4: join of the halves and the beat SSE
  logic beat_valid;
  logic beat_last;
  logic beat_start;
  tag_t beat_tag;
  logic [BEAT_SSE_W-1:0] beat_sse;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= lanes_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_last <= lanes_last;
    beat_start <= lanes_start;
    beat_tag <= lanes_tag;
    beat_sse <= lanes_sum + lanes_carry;
  end

  // SSE stage 5: type boundaries and the lambda term of a new type.
  // A beat opens a new type unless it follows an unfinished type of the same tag, and the
  // new type takes its lambda term out of the rate slots.
  logic type_open;
  tag_t type_tag;
  logic new_type;
  logic [RATE_SLOTS-1:0] term_hit;
  logic [RATE_SLOTS-1:0] consume;
  logic [TERM_W-1:0] term;

  assign new_type = beat_valid && (beat_start || !type_open || beat_tag != type_tag);

  always_comb begin
    term = '0;
    for (int i = 0; i < RATE_SLOTS; i++) begin
      term_hit[i] = slot_used[i] && slot_complete[i] && slot_tag[i] == beat_tag;
      if (term_hit[i]) begin
        term = term | slot_value[i];
      end
    end
    consume = new_type ? term_hit : '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      type_open <= 1'b0;
    end else if (beat_valid) begin
      type_open <= !beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      type_tag <= beat_tag;
    end
  end

  logic next_valid;
  logic next_last;
  logic next_new;
  logic next_start;
  tag_t next_tag;
  logic [BEAT_SSE_W-1:0] next_sse;
  logic [BEAT_SSE_W:0] fresh_total;
  logic [31:0] next_fresh;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    next_last <= beat_last;
    next_new <= new_type;
    next_start <= beat_start;
    next_tag <= beat_tag;
    next_sse <= beat_sse;
    next_fresh <= (|fresh_total[BEAT_SSE_W:32]) ? '1 : fresh_total[31:0];
  end

  // A new type's first running cost, its lambda term plus its first beat
  assign fresh_total = (BEAT_SSE_W + 1)'(term) + (BEAT_SSE_W + 1)'(beat_sse);

  // Rate slot state
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_used <= '0;
      slot_closed <= '0;
      slot_complete <= '0;
    end else begin
      for (int i = 0; i < RATE_SLOTS; i++) begin
        if (consume[i]) begin
          slot_used[i] <= 1'b0;
          slot_closed[i] <= 1'b0;
          slot_complete[i] <= 1'b0;
        end else if (sum_valid && rate_target[i]) begin
          slot_used[i] <= 1'b1;
          slot_closed[i] <= sum_last;
        end else if (product_valid && product_slot == SLOT_W'(i)) begin
          slot_complete[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RATE_SLOTS; i++) begin
      if (sum_valid && rate_target[i]) begin
        slot_tag[i] <= sum_tag;
        slot_value[i] <= TERM_W'(rate_total);
      end else if (product_valid && product_slot == SLOT_W'(i)) begin
        slot_value[i] <= product_term;
      end
    end
  end

  // SSE stage 6: running cost, dropping the beats of a type once it is aborted
  logic running_valid;
  logic running_last;
  logic running_fresh;
  tag_t running_tag;
  logic [7:0] running_block;
  logic [31:0] running_cost;
  logic dead;
  logic abort_now;
  logic finish;
  logic kill;
  logic [BEAT_SSE_W:0] continued_total;
  logic [31:0] continued_cost;

  // A new type's first cost comes from stage 5, so the running add has only
  // the running cost and the beat's SSE as operands
  assign kill = next_valid && !next_new && (dead || abort_now);
  assign continued_total = (BEAT_SSE_W + 1)'(running_cost) + (BEAT_SSE_W + 1)'(next_sse);
  assign continued_cost = (|continued_total[BEAT_SSE_W:32]) ? '1 : continued_total[31:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      running_valid <= 1'b0;
      dead <= 1'b0;
    end else begin
      running_valid <= next_valid && !kill;
      if (next_valid && next_new) begin
        dead <= 1'b0;
      end else if (abort_now) begin
        dead <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    running_last <= next_last;
    running_tag <= next_tag;
    running_block <= cand_block[next_tag.seq];
    if (next_valid) begin
      running_cost <= next_new ? next_fresh : continued_cost;
    end
    if (next_valid && next_new) begin
      running_fresh <= next_start;
    end
  end

  // Compare: the first type of a candidate sees no best, and the threshold
  // counts while its block is the candidate's. The candidate's block rides
  // with the beat, so the pin flops of the threshold reach only this compare.
  logic over_best;
  logic over_threshold;

  assign over_best = best_valid && !running_fresh && running_cost >= best_cost;
  assign over_threshold = running_block == threshold_block && running_cost >= threshold;
  assign abort_now = running_valid && (over_best || over_threshold);
  assign finish = running_valid && running_last && !abort_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
      abort_valid <= 1'b0;
      best_valid <= 1'b0;
    end else begin
      done_valid <= abort_now || finish;
      abort_valid <= abort_now;
      if (finish) begin
        best_valid <= 1'b1;
      end else if (abort_now && running_fresh) begin
        best_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    done_tag <= running_tag;
    done_cost <= running_cost;
    done_aborted <= abort_now;
    abort_tag <= running_tag;
    if (finish) begin
      best_type <= running_tag.tx_type;
      best_cost <= running_cost;
    end
  end

  // Rate of a type complete before its SSE, and no more types in flight than
  // slots. The checks stay off until a reset has been applied, because a
  // random start state holds beats and slots that no input made. The flag is
  // read by the checks alone, so synthesis removes it.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) new_type |-> (|term_hit))
    else $error("SSE of a type started before its rate was complete");
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) sum_valid |-> (|rate_target))
    else $error("rate beat found no free slot");

endmodule
