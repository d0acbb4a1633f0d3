// Unit testbench of rdo_engine: both directions against the reference model's vectors
module rdo_engine_tb;
  import rdo_pkg::*;

  localparam int META_W = 16;
  localparam int MAX_RECORDS = 8192;
  localparam int MAX_LINES = 1024;
  localparam int MAX_ITEMS = 1024;
  localparam logic [63:0] EMPTY = '1;
  localparam tag_t ABORT_TAG = 6'h3f;
  localparam tag_t UNUSED_TAG = 6'h3e;
  localparam tag_t CUT_TAG = 6'h3d;
  localparam tag_t SECOND_TAG = 6'h3c;
  localparam tag_t LATE_TAG = 6'h3b;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Vectors: 0 forward row, 1 forward column, 2 inverse row, 3 inverse column
  logic [63:0] records [4][MAX_RECORDS];
  logic [63:0] file_words [MAX_RECORDS];
  int line_first [4][MAX_LINES];
  int line_total [4];
  int errors = 0;

  function automatic logic [63:0] rec(input int f, input int line, input int index);
    return records[f][line_first[f][line] + index];
  endfunction

  task automatic load(input int f, input string name, input string fallback);
    string path;
    int n;
    if (!$value$plusargs({name, "=%s"}, path)) begin
      path = fallback;
    end
    for (int i = 0; i < MAX_RECORDS; i++) begin
      file_words[i] = EMPTY;
    end
    $readmemh(path, file_words);
    for (int i = 0; i < MAX_RECORDS; i++) begin
      records[f][i] = file_words[i];
    end
    n = 0;
    line_total[f] = 0;
    while (n < MAX_RECORDS && records[f][n] != EMPTY) begin
      if (records[f][n][38:34] == 5'd0) begin
        line_first[f][line_total[f]] = n;
        line_total[f]++;
      end
      n++;
    end
    if (line_total[f] == 0) begin
      $display("FAIL: no vectors in %s", path);
      errors++;
    end
  endtask

  // One engine, its driver and its checker
  for (genvar dir = 0; dir < 2; dir++) begin : g_dir
    logic in_valid;
    line_cfg_t in_cfg;
    logic [TILE_SAMPLES*SAMPLE_W-1:0] in_data;
    logic [META_W-1:0] in_meta;
    logic in_ready;
    logic out_valid;
    logic [TILE_SAMPLES*ENGINE_OUT_W-1:0] out_data;
    logic [2:0] out_beat;
    logic [META_W-1:0] out_meta;
    logic abort_valid;
    tag_t abort_tag;

    rdo_engine #(
      .INVERSE(dir),
      .META_W(META_W)
    ) u_engine (
      .clk(clk),
      .rst(rst),
      .in_valid(in_valid),
      .in_cfg(in_cfg),
      .in_data(in_data),
      .in_meta(in_meta),
      .in_ready(in_ready),
      .out_valid(out_valid),
      .out_data(out_data),
      .out_beat(out_beat),
      .out_meta(out_meta),
      .abort_valid(abort_valid),
      .abort_tag(abort_tag)
    );

    // Items: a pair of lines of one file, one per line unit
    int item_file [MAX_ITEMS];
    int item_line [MAX_ITEMS][2];
    int item_beats [MAX_ITEMS];
    bit item_dropped [MAX_ITEMS];
    int items = 0;
    int expected [$];
    int next_beat = 0;
    int beats_out = 0;
    int lines_checked = 0;
    int first_in = -1;
    int first_out = -1;
    bit done = 0;

    // With one line unit every beat goes twice, segment 0 and then segment 1, and
    // abort_beat counts over both
    task automatic send(input int f, input int la, input int lb, input tag_t tag, input int abort_beat,
                        input tag_t abort_with);
      int id;
      logic [63:0] head;
      id = items;
      items++;
      head = rec(f, la, 0);
      item_file[id] = f;
      item_line[id][0] = la;
      item_line[id][1] = lb;
      item_beats[id] = (1 << head[44:42]) / 4;
      item_dropped[id] = tag inside {ABORT_TAG, CUT_TAG, SECOND_TAG, LATE_TAG};
      if (!item_dropped[id]) begin
        expected.push_back(id);
      end
      for (int b = 0; b < item_beats[id] * (3 - LINE_UNITS); b++) begin
        @(negedge clk);
        in_valid = 1'b1;
        in_cfg.n_log2 = head[44:42];
        in_cfg.kind = kind_t'(head[41:40]);
        in_cfg.pass = pass_t'(head[48]);
        in_cfg.other_log2 = head[47:45];
        in_cfg.tag = tag;
        in_cfg.segment = LINE_UNITS == 1 && b >= item_beats[id];
        in_meta = META_W'(id);
        for (int k = 0; k < 4; k++) begin
          in_data[16*k +: 16] = rec(f, la, 4 * (b % item_beats[id]) + k)[33:18];
          in_data[64 + 16*k +: 16] = rec(f, lb, 4 * (b % item_beats[id]) + k)[33:18];
        end
        abort_valid = b == abort_beat;
        abort_tag = abort_with;
        if (first_in < 0) begin
          first_in = cycle;
        end
      end
      @(negedge clk);
      in_valid = 1'b0;
      abort_valid = 1'b0;
    endtask

    task automatic gap(input int cycles);
      repeat (cycles) @(negedge clk);
    endtask

    // First line of 32 samples, so an abort can come in the middle of a line
    function automatic int long_line(input int f);
      for (int l = 0; l < line_total[f]; l++) begin
        if (rec(f, l, 0)[44:42] == 3'd5) begin
          return l;
        end
      end
      return 0;
    endfunction

    // Lines 2m and 2m+1 go together; an odd last line goes to both units
    function automatic int partner(input int f, input int la);
      return (la + 1 < line_total[f]) ? la + 1 : la;
    endfunction

    initial begin
      int row_file;
      int column_file;
      int r;
      int c;
      int count;
      in_valid = 1'b0;
      abort_valid = 1'b0;
      in_cfg = '0;
      in_data = '0;
      in_meta = '0;
      abort_tag = '0;
      row_file = 2 * dir;
      column_file = 2 * dir + 1;
      wait (!rst);
      r = 0;
      c = 0;
      count = 0;
      // Row and column lines alternate, back to back, with a gap now and then
      while (r < line_total[row_file] || c < line_total[column_file]) begin
        if (r < line_total[row_file]) begin
          send(row_file, r, partner(row_file, r), tag_t'(count % 56), -1, '0);
          r += 2;
          count++;
        end
        if (c < line_total[column_file]) begin
          send(column_file, c, partner(column_file, c), tag_t'(count % 56), -1, '0);
          c += 2;
          count++;
        end
        if (count % 37 == 0) begin
          gap(1 + count % 3);
        end
        // Aborts: lines of the aborted tag in flight between other lines, the last one
        // aborted after its second beat; then an abort that matches nothing
        if (count == 40) begin
          send(row_file, 0, 1, ABORT_TAG, -1, '0);
          send(column_file, 2, 3, tag_t'(1), -1, '0);
          send(row_file, 4, 5, ABORT_TAG, -1, '0);
          send(column_file, 4, 5, tag_t'(2), 0, UNUSED_TAG);
          send(row_file, long_line(row_file), long_line(row_file) + 1, ABORT_TAG, 1, ABORT_TAG);
          send(row_file, 6, 7, tag_t'(3), -1, '0);
          // At one line unit, each with a tag of its own: an abort in a pair's first
          // line (the second still comes whole), at the first beat and in the middle of
          // its second line, and one in the cycle in which the first beat of the
          // second line leaves, when the whole first line is held
          gap(50);
          send(row_file, long_line(row_file), long_line(row_file) + 1, CUT_TAG, 2, CUT_TAG);
          send(row_file, 8, 9, tag_t'(4), -1, '0);
          send(column_file, long_line(column_file), long_line(column_file) + 1, SECOND_TAG,
               LINE_UNITS == 1 ? 8 : 3, SECOND_TAG);
          send(row_file, 10, 11, tag_t'(5), -1, '0);
          send(row_file, long_line(row_file), long_line(row_file) + 1, LATE_TAG,
               LINE_UNITS == 1 ? 13 : 5, LATE_TAG);
          send(column_file, 6, 7, tag_t'(6), -1, '0);
          send(row_file, long_line(row_file), long_line(row_file) + 1, ABORT_TAG, -1, '0);
          gap(u_engine.LATENCY - 8);
          abort_valid = 1'b1;
          abort_tag = ABORT_TAG;
          @(negedge clk);
          abort_valid = 1'b0;
        end
      end
      repeat (80) @(negedge clk);
      done = 1'b1;
    end

    // Outputs: every beat of every line that was not aborted, in order, bit-exact
    always @(negedge clk) begin
      if (!rst && ($isunknown(out_valid) || $isunknown(in_ready) || !in_ready)) begin
        $display("FAIL dir %0d: in_ready %b, out_valid %b after reset", dir, in_ready, out_valid);
        errors++;
      end
      if (!rst && out_valid && ($isunknown(out_beat) || $isunknown(out_meta) || $isunknown(out_data))) begin
        $display("FAIL dir %0d: unknown bits in an output beat", dir);
        errors++;
      end
      if (!rst && out_valid) begin
        int id;
        if (first_out < 0) begin
          first_out = cycle;
        end
        id = int'(out_meta);
        if (expected.size() == 0) begin
          $display("FAIL dir %0d: unexpected beat of item %0d", dir, id);
          errors++;
        end else if (id != expected[0] || int'(out_beat) != next_beat) begin
          $display("FAIL dir %0d: item %0d beat %0d, expected item %0d beat %0d", dir, id, out_beat,
                   expected[0], next_beat);
          errors++;
        end else begin
          for (int u = 0; u < 2; u++) begin
            for (int k = 0; k < 4; k++) begin
              logic [63:0] r;
              logic [17:0] got;
              r = rec(item_file[id], item_line[id][u], 4 * next_beat + k);
              got = out_data[72*u + 18*k +: 18];
              if (got !== r[17:0]) begin
                errors++;
                if (errors < 20) begin
                  $display("FAIL dir %0d file %0d line %0d (kind %0d n %0d other %0d) sample %0d: got %0d expected %0d",
                           dir, item_file[id], r[63:50], r[41:40], 1 << r[44:42], 1 << r[47:45],
                           4 * next_beat + k, $signed(got), $signed(r[17:0]));
                end
              end
            end
          end
          beats_out++;
          next_beat++;
          if (next_beat == item_beats[id]) begin
            next_beat = 0;
            lines_checked += 2;
            void'(expected.pop_front());
          end
        end
      end
    end
  end

  initial begin
    load(0, "FORWARD_ROW", "tests/cases/engine/forward_row.hex");
    load(1, "FORWARD_COLUMN", "tests/cases/engine/forward_column.hex");
    load(2, "INVERSE_ROW", "tests/cases/engine/inverse_row.hex");
    load(3, "INVERSE_COLUMN", "tests/cases/engine/inverse_column.hex");
    repeat (4) @(negedge clk);
    rst = 1'b0;
    wait (g_dir[0].done && g_dir[1].done);
    for (int d = 0; d < 2; d++) begin
      if (d == 0 ? g_dir[0].expected.size() != 0 : g_dir[1].expected.size() != 0) begin
        $display("FAIL dir %0d: %0d items never came out", d, d == 0 ? g_dir[0].expected.size() : g_dir[1].expected.size());
        errors++;
      end
    end
    $display("forward: %0d lines checked, latency %0d cycles; inverse: %0d lines checked, latency %0d cycles",
             g_dir[0].lines_checked, g_dir[0].first_out - g_dir[0].first_in,
             g_dir[1].lines_checked, g_dir[1].first_out - g_dir[1].first_in);
    if (errors == 0) begin
      $display("PASS rdo_engine unit bench");
      $finish;
    end else begin
      $fatal(1, "FAIL rdo_engine unit bench: %0d errors", errors);
    end
  end

endmodule
