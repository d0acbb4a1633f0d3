// Datapath bench: the whole lane with the stand-in engine of stub_engine.sv.
// Candidates of every size at qindex 0 make an exact round trip, so the SSE
// is zero and the cost of a type is its lambda term alone. The bench predicts
// every md_ result and coef_ packet from the stand-in's transforms, the
// quantizer at qindex 0, the default cost tables and the abort rule, and
// measures the interval between results of a sustained stream of one size.
//   +test=sizes      every size, random masks, random coef_ready
//   +test=stream     sustained streams of 16x16 (all types) and 32x32 (DCT)
//   +test=framing    framing errors, invalid sizes and empty masks mixed in
//   +test=threshold  md_threshold active on some blocks
//   +test=bist_boundary  BIST starts in mid-stream, no header taken after it
//   +test=file +cases=F  candidates from a hex file, one a line: [3:0] size,
//                    [19:4] mask, [35:20] lambda, [51:36] residual seed and
//                    [55:52] the winner type to expect (F: the bench's own)
module datapath_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rdo_pkg::*;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic res_valid = 1'b0;
  logic res_ready;
  logic [127:0] res_data = '0;
  logic res_last = 1'b0;
  logic coef_valid;
  logic coef_ready = 1'b1;
  logic [127:0] coef_data;
  logic coef_last;
  logic md_valid;
  logic md_no_winner;
  logic [7:0] md_block;
  logic [7:0] md_candidate;
  logic [3:0] md_type;
  logic [31:0] md_cost;
  logic [31:0] md_threshold = '1;
  logic [7:0] md_threshold_block = 8'hFF;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic irq;
  logic [15:0] scan_out;

  rdo_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_last(res_last),
    .coef_valid(coef_valid),
    .coef_ready(coef_ready),
    .coef_data(coef_data),
    .coef_last(coef_last),
    .md_valid(md_valid),
    .md_no_winner(md_no_winner),
    .md_block(md_block),
    .md_candidate(md_candidate),
    .md_type(md_type),
    .md_cost(md_cost),
    .md_threshold(md_threshold),
    .md_threshold_block(md_threshold_block),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(3'b010),
    .hburst(3'b000),
    .hprot(4'b0011),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  always #0.3705ns clk = ~clk;
  always #1.25ns hclk = ~hclk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // ---------------------------------------------------------------------
  // Candidates and their expected results

  typedef struct {
    logic [3:0] size;
    logic [15:0] mask;
    logic [15:0] lambda;
    logic [7:0] block;
    logic [7:0] tag;
    int early_last;       // beat index that carries an early res_last, or -1
    bit missing_last;     // final beat without res_last, then discard_beats more, the last with it
    int discard_beats;
    int expect_type;      // winner type the bench is told to expect, or -1
    int residual [32][32];
  } cand_t;

  typedef struct {
    bit no_winner;
    bit error;
    logic [3:0] tx_type;
    logic [31:0] cost;
    int nonzero;
    int beats;
    logic [127:0] data [$];
  } expect_t;

  cand_t source [$];
  expect_t md_expect [$];
  expect_t packet_expect [$];
  longint md_times [$];
  int md_count = 0;
  logic [31:0] threshold_value = '1;
  logic [7:0] threshold_block = 8'hFF;

  function automatic int width_of(input logic [3:0] size);
    return 1 << size_w_log2(size);
  endfunction

  function automatic int height_of(input logic [3:0] size);
    return 1 << size_h_log2(size);
  endfunction

  function automatic int clamp255(input int value);
    return value > 255 ? 255 : (value < -255 ? -255 : value);
  endfunction

  function automatic int level_cost(input int magnitude);
    if (magnitude == 0) return 2;
    if (magnitude >= 15) return 255;
    return 24 + 16 * magnitude;
  endfunction

  // Stand-in line transform, forward
  function automatic int line_point(input kind_t kind, input int line [32], input int n, input int i);
    case (kind)
      KIND_DCT: return line[i];
      KIND_ADST: return -line[i];
      KIND_FLIPADST: return line[n - 1 - i];
      default: return 2 * line[(i + 1) % n];
    endcase
  endfunction

  function automatic expect_t predict(input cand_t c);
    expect_t e;
    int w;
    int h;
    int denom;
    int x [32][32];
    int rows [32][32];
    int levels [32][32];
    logic [15:0] mask;
    bit have_best;
    logic [31:0] best_cost;
    int best_levels [32][32];
    e.no_winner = 1'b1;
    e.error = 1'b0;
    e.tx_type = '0;
    e.cost = '0;
    e.nonzero = 0;
    e.beats = 1;
    if (c.size >= 4'd14 || c.early_last >= 0) begin
      e.error = 1'b1;
    end else begin
      w = width_of(c.size);
      h = height_of(c.size);
      denom = w * h >= 512 ? 2 : 1;
      mask = c.mask & ((w == 32 || h == 32) ? 16'h0201 : 16'hFFFF);
      e.error = mask == 16'h0000 || c.missing_last;
      for (int r = 0; r < h; r++) begin
        for (int col = 0; col < w; col++) begin
          x[r][col] = clamp255(c.residual[r][col]);
        end
      end
      have_best = 1'b0;
      best_cost = '0;
      for (int t = 0; t < 16; t++) begin
        kind_t row_kind;
        kind_t column_kind;
        longint rate;
        longint cost;
        longint bound;
        bit bounded;
        if (!mask[t]) continue;
        row_kind = type_row_kind(4'(t));
        column_kind = type_column_kind(4'(t));
        for (int r = 0; r < h; r++) begin
          int line [32];
          for (int i = 0; i < w; i++) line[i] = x[r][i];
          for (int i = 0; i < w; i++) rows[r][i] = line_point(row_kind, line, w, i);
        end
        rate = 4 * t;
        for (int col = 0; col < w; col++) begin
          int line [32];
          for (int i = 0; i < h; i++) line[i] = rows[i][col];
          for (int i = 0; i < h; i++) begin
            levels[i][col] = line_point(column_kind, line, h, i) * denom;
            rate += level_cost(levels[i][col] < 0 ? -levels[i][col] : levels[i][col]);
          end
        end
        cost = (longint'(c.lambda) * rate) >>> 4;
        if (cost > 64'hFFFF_FFFF) cost = 64'hFFFF_FFFF;
        bounded = have_best || threshold_block == c.block;
        bound = 64'hFFFF_FFFF_FFFF;
        if (have_best) bound = best_cost;
        if (threshold_block == c.block && threshold_value < bound) bound = threshold_value;
        if (bounded && cost >= bound) continue;
        have_best = 1'b1;
        best_cost = cost[31:0];
        e.tx_type = 4'(t);
        best_levels = levels;
      end
      if (have_best) begin
        e.no_winner = 1'b0;
        e.cost = best_cost;
        e.beats = 1 + w * h / 8;
        for (int col = 0; col < w; col++) begin
          for (int r = 0; r < h; r++) begin
            if (best_levels[r][col] != 0) e.nonzero++;
          end
        end
        for (int col = 0; col < w; col += 2) begin
          for (int r = 0; r < h; r += 4) begin
            logic [127:0] beat;
            for (int k = 0; k < 4; k++) begin
              beat[16 * k +: 16] = 16'(best_levels[r + k][col]);
              beat[16 * (k + 4) +: 16] = 16'(best_levels[r + k][col + 1]);
            end
            e.data.push_back(beat);
          end
        end
      end
    end
    e.data.push_front({91'h0, e.error, e.no_winner, 11'(e.nonzero), e.tx_type, c.size, c.tag, c.block});
    return e;
  endfunction

  // ---------------------------------------------------------------------
  // Source

  int gap_pct = 0;
  int ready_low_pct = 0;
  bit taken = 1'b0;
  int offered_candidate = -1;
  int offered_beat = 0;
  int taken_candidate = -1;
  int taken_beat = 0;
  longint header_times [$];

  task automatic send_all();
    while (source.size() > 0) begin
      cand_t c;
      logic [127:0] beats [$];
      logic lasts [$];
      int w;
      int h;
      int total;
      c = source.pop_front();
      offered_candidate++;
      beats.push_back({68'h0, c.tag, c.block, c.lambda, 8'h00, c.mask, c.size});
      lasts.push_back(1'b0);
      w = c.size < 4'd14 ? width_of(c.size) : 4;
      h = c.size < 4'd14 ? height_of(c.size) : 4;
      for (int r = 0; r < h; r += 2) begin
        for (int col = 0; col < w; col += 4) begin
          logic [127:0] beat;
          for (int k = 0; k < 4; k++) begin
            beat[16 * k +: 16] = 16'(c.residual[r][col + k]);
            beat[16 * (k + 4) +: 16] = 16'(c.residual[r + 1][col + k]);
          end
          beats.push_back(beat);
          lasts.push_back(1'b0);
        end
      end
      total = beats.size();
      if (c.early_last >= 0) begin
        while (beats.size() > c.early_last + 1) begin
          void'(beats.pop_back());
          void'(lasts.pop_back());
        end
        lasts[c.early_last] = 1'b1;
      end else if (c.missing_last) begin
        for (int b = 0; b < c.discard_beats; b++) begin
          beats.push_back(128'h1234 + 128'(b));
          lasts.push_back(b == c.discard_beats - 1);
        end
      end else begin
        lasts[total - 1] = 1'b1;
      end
      md_expect.push_back(predict(c));
      if (c.expect_type >= 0) begin
        md_expect[$].tx_type = 4'(c.expect_type);
      end
      packet_expect.push_back(md_expect[$]);
      for (int b = 0; b < beats.size(); b++) begin
        while ($urandom_range(99) < gap_pct) begin
          res_valid = 1'b0;
          @(negedge clk);
        end
        res_valid = 1'b1;
        res_data = beats[b];
        res_last = lasts[b];
        offered_beat = b;
        do @(negedge clk); while (!taken);
      end
      res_valid = 1'b0;
      res_last = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------
  // Sinks

  always @(posedge clk) begin
    coef_ready <= $urandom_range(99) >= ready_low_pct;
  end

  always @(posedge clk) begin
    taken <= res_valid && res_ready;
    if (rst_n && res_valid && res_ready) begin
      taken_candidate <= offered_candidate;
      taken_beat <= offered_beat;
      if (offered_beat == 0) begin
        header_times.push_back(cycle);
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && md_valid) begin
      expect_t e;
      md_times.push_back(cycle);
      md_count++;
      if (md_expect.size() == 0) begin
        fail("md_ result with none expected");
      end else begin
        e = md_expect.pop_front();
        if (md_no_winner !== e.no_winner || md_type !== e.tx_type || md_cost !== e.cost) begin
          fail($sformatf("md_ block %0d candidate %0d: no_winner %0d type %0d cost %0d, expected %0d %0d %0d",
                         md_block, md_candidate, md_no_winner, md_type, md_cost, e.no_winner, e.tx_type, e.cost));
        end
      end
    end
  end

  expect_t packet;
  bit packet_open = 1'b0;
  int packet_beat = 0;
  longint packet_end_times [$];

  always @(posedge clk) begin
    if (rst_n && coef_valid && coef_ready) begin
      if (!packet_open) begin
        if (packet_expect.size() == 0) begin
          fail("coef_ beat with no packet expected");
        end else begin
          packet = packet_expect.pop_front();
          packet_open = 1'b1;
          packet_beat = 0;
        end
      end
      if (packet_open) begin
        if (coef_data !== packet.data[packet_beat] || coef_last !== (packet_beat == packet.beats - 1)) begin
          fail($sformatf("packet beat %0d of %0d: got %h last %0d, expected %h", packet_beat, packet.beats,
                         coef_data, coef_last, packet.data[packet_beat]));
        end
        packet_beat++;
        if (coef_last) begin
          packet_open = 1'b0;
          packet_end_times.push_back(cycle);
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // AHB master, one transfer at a time, driven at the falling edge of hclk

  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_BIST_CTRL = 12'h010;
  localparam logic [11:0] REG_BIST_CYCLES = 12'h0C0;

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    @(negedge hclk);
    while (!hreadyout) @(negedge hclk);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = wdata;
    while (!hreadyout) @(negedge hclk);
    rdata = hrdata;
    @(posedge hclk);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, 32'h0, data);
  endtask

  // ---------------------------------------------------------------------
  // Tests

  int next_tag = 0;

  function automatic cand_t make(input logic [3:0] size, input logic [15:0] mask, input int spread);
    cand_t c;
    c.size = size;
    c.mask = mask;
    c.lambda = 16'($urandom_range(200, 1));
    c.block = 8'(next_tag / 4);
    c.tag = 8'(next_tag);
    c.early_last = -1;
    c.missing_last = 1'b0;
    c.discard_beats = 1;
    c.expect_type = -1;
    next_tag++;
    for (int r = 0; r < 32; r++) begin
      for (int col = 0; col < 32; col++) begin
        c.residual[r][col] = $urandom_range(2 * spread) - spread;
      end
    end
    if ($urandom_range(9) == 0) begin
      c.residual[$urandom_range(31)][$urandom_range(31)] = $urandom_range(1) ? 400 : -300;
    end
    return c;
  endfunction

  task automatic wait_done(input int limit);
    longint start;
    start = cycle;
    while ((md_expect.size() > 0 || packet_expect.size() > 0 || packet_open) && cycle - start < limit) begin
      @(posedge clk);
    end
    if (md_expect.size() > 0 || packet_expect.size() > 0) begin
      fail($sformatf("%0d results and %0d packets still outstanding", md_expect.size(), packet_expect.size()));
    end
  endtask

  function automatic int interval(input int first, input int count);
    return int'((md_times[first + count - 1] - md_times[first]) / (count - 1));
  endfunction

  task automatic test_sizes();
    gap_pct = 10;
    ready_low_pct = 30;
    for (int n = 0; n < 60; n++) begin
      logic [15:0] mask;
      mask = $urandom_range(3) == 0 ? 16'hFFFF : 16'($urandom());
      if (mask == 16'h0000) mask = 16'h0001;
      source.push_back(make(4'($urandom_range(13)), mask, $urandom_range(3) == 0 ? 255 : 6));
    end
    send_all();
    wait_done(200000);
  endtask

  task automatic test_stream();
    int first;
    ready_low_pct = 0;
    gap_pct = 0;
    first = md_count;
    for (int n = 0; n < 8; n++) begin
      source.push_back(make(4'd2, 16'hFFFF, 3));
    end
    send_all();
    wait_done(100000);
    $display("FIGURE interval_16x16 %0d", interval(first + 2, 6));
    first = md_count;
    for (int n = 0; n < 10; n++) begin
      source.push_back(make(4'd3, 16'h0001, 3));
    end
    send_all();
    wait_done(100000);
    $display("FIGURE interval_32x32 %0d", interval(first + 2, 8));
    for (int size = 0; size < 14; size++) begin
      first = md_count;
      for (int n = 0; n < 8; n++) begin
        source.push_back(make(4'(size), 16'hFFFF, 3));
      end
      send_all();
      wait_done(100000);
      $display("FIGURE interval_%0dx%0d_all %0d", width_of(4'(size)), height_of(4'(size)), interval(first + 2, 6));
    end
  endtask

  task automatic test_framing();
    gap_pct = 5;
    ready_low_pct = 20;
    for (int n = 0; n < 40; n++) begin
      cand_t c;
      c = make(4'($urandom_range(13)), 16'($urandom()), 5);
      case ($urandom_range(5))
        0: c.early_last = $urandom_range(width_of(c.size) * height_of(c.size) / 8 - 1);
        1: c.missing_last = 1'b1;
        2: c.size = 4'($urandom_range(15, 14));
        3: c.mask = 16'h0000;
        default: ;
      endcase
      source.push_back(c);
    end
    send_all();
    wait_done(200000);
  endtask

  task automatic test_file();
    string path;
    logic [63:0] lines [256];
    for (int i = 0; i < 256; i++) lines[i] = '1;
    if (!$value$plusargs("cases=%s", path)) begin
      fail("+cases= missing");
      return;
    end
    $readmemh(path, lines);
    gap_pct = 5;
    ready_low_pct = 20;
    for (int n = 0; n < 256 && lines[n] !== '1; n++) begin
      cand_t c;
      logic [31:0] state;
      c = make(lines[n][3:0], lines[n][19:4], 4);
      c.lambda = lines[n][35:20];
      state = {16'h9E37, lines[n][51:36]};
      for (int r = 0; r < 32; r++) begin
        for (int col = 0; col < 32; col++) begin
          state = state * 32'd1664525 + 32'd1013904223;
          c.residual[r][col] = int'(state[31:29]) - 4;
        end
      end
      if (lines[n][55:52] != 4'hF) begin
        c.expect_type = int'(lines[n][55:52]);
      end
      source.push_back(c);
    end
    send_all();
    wait_done(200000);
  endtask

  // A BIST start while a stream of 8x8 candidates runs with res_valid always
  // high. Each candidate ends in one of three ways: a discard after a final
  // beat without res_last, an early res_last on residual beat 5, or by count.
  // The write starts when beat `trigger` of the third candidate is taken, for
  // every beat of it, so that the start meets each point of the framing.
  // The start reaches the core within START_BOUND cycles of the write's data
  // phase: one hclk cycle for the register (3.4 clk cycles), three clk edges
  // through the synchroniser, one for the drain request and three for the
  // input flops and the registered res_ready, with margin. No header may be
  // taken after that until the run has ended, which is at least BIST_RUN
  // cycles after the last packet of the candidates already taken.
  localparam int START_BOUND = 16;
  localparam int BIST_RUN = 1287;

  task automatic bist_during_stream(input int ending, input int trigger);
    int first_candidate;
    int first_header;
    int first_packet;
    int first_md;
    longint written;
    int admitted;
    bit busy_seen;
    logic [31:0] status;
    logic [31:0] bist_cycles;
    string what;
    what = $sformatf("%s, write from beat %0d of the third candidate",
                     ending == 0 ? "discard" : (ending == 1 ? "early res_last" : "ending by count"), trigger);
    first_candidate = offered_candidate + 1;
    first_header = header_times.size();
    first_packet = packet_end_times.size();
    first_md = md_count;
    for (int n = 0; n < 10; n++) begin
      cand_t c;
      c = make(4'd1, 16'h0001, 40);
      if (ending == 0) begin
        c.missing_last = 1'b1;
        c.discard_beats = 2;
      end else if (ending == 1) begin
        c.early_last = 5;
      end
      source.push_back(c);
    end
    busy_seen = 1'b0;
    written = 0;
    fork
      send_all();
      begin
        wait (taken_candidate > first_candidate + 2
              || (taken_candidate == first_candidate + 2 && taken_beat >= trigger));
        reg_write(REG_BIST_CTRL, 32'h1);
        written = cycle;
        for (int poll = 0; poll < 1000; poll++) begin
          reg_read(REG_STATUS, status);
          busy_seen |= status[3];
          if (busy_seen && !status[3] && status[5]) break;
        end
      end
    join
    wait_done(20000);

    if (!busy_seen) begin
      fail({what, ": STATUS[3] never read 1 after the BIST_CTRL write"});
    end
    if (!status[5] || status[3] || status[6]) begin
      fail($sformatf("%s: STATUS 0x%08h at the end, expected the run done and passed", what, status));
    end
    reg_read(REG_BIST_CYCLES, bist_cycles);
    if (bist_cycles != 32'(BIST_RUN)) begin
      fail($sformatf("%s: BIST_CYCLES %0d, expected %0d", what, bist_cycles, BIST_RUN));
    end
    if (md_count - first_md != 10) begin
      fail($sformatf("%s: %0d results for 10 candidates", what, md_count - first_md));
    end

    // Headers taken before the start reached the core, then any taken before
    // the run could have ended
    admitted = 0;
    while (first_header + admitted < header_times.size()
           && header_times[first_header + admitted] <= written + START_BOUND) begin
      admitted++;
    end
    if (admitted > 0 && admitted < 10) begin
      longint next;
      longint drained;
      int early;
      next = header_times[first_header + admitted];
      drained = packet_end_times[first_packet + admitted - 1];
      early = 0;
      for (int n = admitted; n < 10; n++) begin
        if (header_times[first_header + n] < drained + BIST_RUN) early++;
      end
      if (early > 0) begin
        fail({what, $sformatf(": %0d headers taken after the start reached the core and before the run could end,",
                              early), $sformatf(" the first %0d cycles after the BIST_CTRL write", next - written)});
      end
    end
  endtask

  task automatic test_bist_boundary();
    gap_pct = 0;
    ready_low_pct = 0;
    for (int trigger = 0; trigger <= 10; trigger++) begin
      bist_during_stream(0, trigger);
    end
    for (int trigger = 0; trigger <= 5; trigger++) begin
      bist_during_stream(1, trigger);
    end
    for (int trigger = 0; trigger <= 8; trigger++) begin
      bist_during_stream(2, trigger);
    end
  endtask

  task automatic test_threshold();
    gap_pct = 0;
    ready_low_pct = 10;
    threshold_value = 32'd300;
    threshold_block = 8'd2;
    md_threshold = threshold_value;
    md_threshold_block = threshold_block;
    @(posedge clk);
    for (int n = 0; n < 40; n++) begin
      source.push_back(make(4'($urandom_range(13)), 16'hFFFF, 4));
    end
    send_all();
    wait_done(200000);
  endtask

  // Event trace for debugging, +trace
  bit trace = 1'b0;
  initial trace = $test$plusargs("trace");

  always @(posedge clk) begin
    if (trace && rst_n) begin
      if (dut.u_sequencer.header_grant) $display("%0d grant seq %0d size %0d mask %h", cycle, dut.u_sequencer.alloc_seq, dut.header.size, dut.header.mask);
      if (dut.u_sequencer.fcol_issue) $display("%0d fcol seq %0d type %0d entry %0d region %0d slot %0d", cycle, dut.u_sequencer.fcol_seq, dut.u_sequencer.fcol_type, dut.u_sequencer.wr, dut.u_sequencer.fcol_region[2:0], dut.u_sequencer.alloc_slot);
      if (dut.u_sequencer.r_issue) $display("%0d irow entry %0d", cycle, dut.u_sequencer.ir);
      if (dut.u_sequencer.c_issue) $display("%0d icol entry %0d", cycle, dut.u_sequencer.ic);
      if (dut.u_sequencer.r_skip) $display("%0d irow skip entry %0d", cycle, dut.u_sequencer.ir);
      if (dut.u_sequencer.c_skip) $display("%0d icol skip entry %0d", cycle, dut.u_sequencer.ic);
      if (dut.rows_done) $display("%0d rows done seq %0d", cycle, dut.rows_done_seq);
      if (dut.fcol_written) $display("%0d fcol written entry %0d", cycle, dut.fcol_written_entry);
      if (dut.irow_written) $display("%0d irow written entry %0d", cycle, dut.irow_written_entry);
      if (dut.done_valid) $display("%0d done tag %h cost %0d aborted %0d", cycle, dut.done_tag, dut.done_cost, dut.done_aborted);
      if (dut.sse_abort_valid) $display("%0d abort tag %h", cycle, dut.sse_abort_tag);
      if (dut.rate_valid && dut.rate_last) $display("%0d rate last tag %h", cycle, dut.rate_tag);
      if (dut.sse_valid && dut.sse_start) $display("%0d sse start beat tag %h", cycle, dut.sse_tag);
      if (dut.end_valid) $display("%0d end seq %0d abandon %0d error %0d", cycle, dut.end_seq, dut.end_abandon, dut.end_error);
      if (dut.u_input.header_grant) $display("%0d input header granted", cycle);
      if (dut.u_input.pop && dut.u_input.state == 3 && dut.u_input.beat_final) $display("%0d input final beat", cycle);
      if (dut.u_inv_feed.pass_valid && dut.u_inv_feed.pass_accept) $display("%0d inv feed takes pass %0d entry %0d", cycle, dut.ipass.pass, dut.ipass.entry);
      if (dut.result_valid) $display("%0d result no_winner %0d type %0d cost %0d", cycle, dut.result.no_winner, dut.result.tx_type, dut.result.cost);
    end
  end

  string test_name = "sizes";

  initial begin
    void'($value$plusargs("test=%s", test_name));
    // Both resets past the 15 ns minimum
    repeat (7) @(posedge hclk);
    hresetn = 1'b1;
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    @(negedge clk);
    case (test_name)
      "sizes": test_sizes();
      "stream": test_stream();
      "framing": test_framing();
      "threshold": test_threshold();
      "bist_boundary": test_bist_boundary();
      "file": test_file();
      "stream32": begin
        for (int n = 0; n < 8; n++) source.push_back(make(4'd3, 16'h0001, 3));
        send_all();
        wait_done(100000);
        $display("FIGURE interval_32x32 %0d", interval(2, 6));
      end
      default: fail({"unknown test ", test_name});
    endcase
    $display("%0d results checked, %0d errors, %0d cycles", md_count, errors, cycle);
    if (errors == 0 && md_count > 0) begin
      $display("1 passed, 0 failed");
      $finish;
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "datapath bench failed");
    end
  end

  initial begin
    #10ms;
    fail("watchdog");
    $display("0 passed, 1 failed");
    $fatal(1, "datapath bench watchdog");
  end

endmodule
