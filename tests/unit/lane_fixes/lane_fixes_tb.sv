// Lane bench with the real engines, driven from a case file of the reference
// model (tests/cases/lane_fixes/NAME.*.hex, written by gen_cases.py). Every
// md_ result and coef_ beat must equal the model's.
module lane_fixes_tb;
  timeunit 1ns;
  timeprecision 1ps;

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
    .md_threshold(32'hFFFF_FFFF),
    .md_threshold_block(8'hFF),
    .hsel(1'b0),
    .haddr(12'h000),
    .htrans(2'b00),
    .hwrite(1'b0),
    .hsize(3'b010),
    .hburst(3'b000),
    .hprot(4'b0011),
    .hwdata(32'h0),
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

  // ---------------------------------------------------------------------
  // Case files

  localparam int MAX_BEATS = 1 << 14;
  localparam int MAX_LINES = 1 << 14;
  localparam int LAST = 0;
  localparam int FIRST = 1;
  localparam int WAIT_IDLE = 2;
  localparam int MD_RECORD = 3;

  logic [147:0] in_mem [MAX_BEATS + 1];
  logic [131:0] exp_mem [MAX_LINES + 1];
  int beat_count;
  int line_count;
  int candidate_count;

  // ---------------------------------------------------------------------
  // Results

  int errors = 0;
  int wrong = 0;
  bit reported [int];
  int results = 0;
  int next_line = 1;
  int candidate = -1;
  logic [127:0] record;

  // The first error of each candidate is printed, for the first 20 candidates
  function automatic void mismatch(input int index, input logic [127:0] md, input string message);
    errors++;
    if (!reported.exists(index)) begin
      reported[index] = 1'b1;
      wrong++;
      if (wrong <= 20) begin
        $display("ERROR cycle %0d: candidate %0d (size code %0d, mask 0x%04h): %s", cycle, index, md[83:80],
                 md[99:84], message);
      end
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n && md_valid) begin
      candidate++;
      if (candidate >= candidate_count) begin
        errors++;
        $display("ERROR cycle %0d: md_ result with none expected", cycle);
      end else begin
        while (!exp_mem[next_line][MD_RECORD + 128]) next_line++;
        record = exp_mem[next_line][127:0];
        next_line++;
        results++;
        if (md_no_winner !== record[52] || md_type !== record[35:32] || md_cost !== record[31:0]
            || md_block !== record[51:44] || md_candidate !== record[43:36]) begin
          mismatch(candidate, record,
                   $sformatf("md_ type %0d cost %0d no_winner %0d, expected type %0d cost %0d no_winner %0d",
                             md_type, md_cost, md_no_winner, record[35:32], record[31:0], record[52]));
        end
      end
    end
  end

  // Packets follow their results in order, so each beat is checked against
  // the lines after the record of the packet's own candidate
  int packet = -1;
  int packet_line = 1;
  int packet_beat = 0;
  int packet_beats = 0;
  logic [127:0] packet_record;
  int beats_checked = 0;

  always @(posedge clk) begin
    if (rst_n && coef_valid && coef_ready) begin
      if (packet_beat == packet_beats) begin
        packet++;
        while (packet_line <= line_count && !exp_mem[packet_line][MD_RECORD + 128]) packet_line++;
        packet_record = exp_mem[packet_line][127:0];
        packet_beats = int'(packet_record[79:64]);
        packet_line++;
        packet_beat = 0;
      end
      beats_checked++;
      if (packet >= candidate_count) begin
        errors++;
        $display("ERROR cycle %0d: coef_ beat with no packet expected", cycle);
      end else if (coef_data !== exp_mem[packet_line + packet_beat][127:0]
                   || coef_last !== exp_mem[packet_line + packet_beat][LAST + 128]) begin
        mismatch(packet, packet_record,
                 $sformatf("packet beat %0d of %0d is %032h last %0d, expected %032h last %0d", packet_beat,
                           packet_beats, coef_data, coef_last, exp_mem[packet_line + packet_beat][127:0],
                           exp_mem[packet_line + packet_beat][LAST + 128]));
      end
      packet_beat++;
    end
  end

  // ---------------------------------------------------------------------
  // Source, res_valid high from the first beat of a candidate to its last

  bit taken = 1'b0;

  always @(posedge clk) begin
    taken <= res_valid && res_ready;
  end

  int sent = 0;

  task automatic send_all();
    for (int b = 1; b <= beat_count; b++) begin
      logic [147:0] line;
      line = in_mem[b];
      if (line[FIRST + 128]) begin
        if (line[WAIT_IDLE + 128]) begin
          res_valid = 1'b0;
          res_last = 1'b0;
          while (results < sent || packet + 1 < sent || packet_beat != packet_beats) @(negedge clk);
        end
        if (line[147:132] != 0) begin
          res_valid = 1'b0;
          res_last = 1'b0;
          repeat (int'(line[147:132])) @(negedge clk);
        end
        sent++;
      end
      res_valid = 1'b1;
      res_data = line[127:0];
      res_last = line[LAST + 128];
      do @(negedge clk); while (!taken);
    end
    res_valid = 1'b0;
    res_last = 1'b0;
  endtask

  // ---------------------------------------------------------------------
  // Run

  initial begin
    string name;
    longint start;
    if (!$value$plusargs("cases=%s", name)) begin
      $display("ERROR: +cases=PATH missing");
      $fatal(1, "lane_fixes bench failed");
    end
    $readmemh({name, ".in.hex"}, in_mem);
    $readmemh({name, ".exp.hex"}, exp_mem);
    beat_count = int'(in_mem[0]);
    line_count = int'(exp_mem[0][31:0]);
    candidate_count = int'(exp_mem[0][63:32]);
    if (beat_count > MAX_BEATS || line_count > MAX_LINES) begin
      $display("ERROR: %s holds more than %0d beats or %0d expected lines", name, MAX_BEATS, MAX_LINES);
      $fatal(1, "lane_fixes bench failed");
    end

    // Both resets held for 16.25 ns, longer than the specified 15 ns
    repeat (7) @(posedge hclk);
    hresetn = 1'b1;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    @(negedge clk);

    start = cycle;
    send_all();
    while ((results < candidate_count || packet + 1 < candidate_count || packet_beat != packet_beats)
           && cycle - start < 64'd2_000_000) begin
      @(negedge clk);
    end
    if (results < candidate_count) begin
      errors++;
      $display("ERROR: %0d of %0d results after %0d cycles", results, candidate_count, cycle - start);
    end
    if (wrong > 0) begin
      string list;
      list = "";
      foreach (reported[index]) list = {list, $sformatf(" %0d", index)};
      $display("wrong candidates:%s", list);
    end
    $display("%0d candidates, %0d results and %0d beats checked, %0d candidates wrong, %0d errors, %0d cycles",
             candidate_count, results, beats_checked, wrong, errors, cycle - start);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL");
      $fatal(1, "lane_fixes bench failed");
    end
  end

  initial begin
    #2ms;
    $display("ERROR: watchdog, %0d of %0d results", results, candidate_count);
    $display("FAIL");
    $fatal(1, "lane_fixes bench watchdog");
  end

endmodule
