// Unit bench of rdo_sse_rate: drives the vector file's inputs cycle by cycle and checks every output
module rdo_sse_rate_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rdo_pkg::*;

  localparam int RECORD_W = 1024;
  localparam int MAX_CYCLES = 131072;
  localparam int MAGIC = 32'h53534552;
  localparam int OUT = 768;

  logic clk;
  logic rst;
  logic [RECORD_W-1:0] vectors [MAX_CYCLES+1];
  logic [RECORD_W-1:0] record;
  string path;
  int cycles;
  int errors;
  int finished;
  int aborted;

  logic [15:0] lambda;
  logic [15:0][7:0] level_cost;
  logic [15:0][7:0] type_cost;
  logic [31:0] threshold;
  logic [3:0] threshold_apply;
  logic [7:0] threshold_block;
  logic [3:0][7:0] cand_block;
  logic rate_valid;
  tag_t rate_tag;
  logic [TILE_SAMPLES*4-1:0] rate_magnitude;
  logic rate_last;
  logic sse_valid;
  tag_t sse_tag;
  logic cand_start;
  logic [TILE_SAMPLES*SAMPLE_W-1:0] sse_recon;
  logic [TILE_SAMPLES*SAMPLE_W-1:0] sse_residual;
  logic sse_last;
  logic done_valid;
  tag_t done_tag;
  logic [31:0] done_cost;
  logic done_aborted;
  logic abort_valid;
  tag_t abort_tag;
  logic best_valid;
  logic [3:0] best_type;
  logic [31:0] best_cost;

  rdo_sse_rate dut (
    .clk(clk),
    .rst(rst),
    .lambda(lambda),
    .level_cost(level_cost),
    .type_cost(type_cost),
    .threshold(threshold),
    .threshold_block(threshold_block),
    .cand_block(cand_block),
    .rate_valid(rate_valid),
    .rate_tag(rate_tag),
    .rate_magnitude(rate_magnitude),
    .rate_last(rate_last),
    .sse_valid(sse_valid),
    .sse_tag(sse_tag),
    .cand_start(cand_start),
    .sse_recon(sse_recon),
    .sse_residual(sse_residual),
    .sse_last(sse_last),
    .done_valid(done_valid),
    .done_tag(done_tag),
    .done_cost(done_cost),
    .done_aborted(done_aborted),
    .abort_valid(abort_valid),
    .abort_tag(abort_tag),
    .best_valid(best_valid),
    .best_type(best_type),
    .best_cost(best_cost)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // The vectors give the apply bit of each sequence number per cycle. Each
  // sequence number has a block of its own, and the threshold's block is that
  // of the type at the compare when its apply bit is set.
  for (genvar s = 0; s < 4; s++) begin : g_block
    assign cand_block[s] = 8'(8'h10 + s);
  end

  always_comb begin
    threshold_block = threshold_apply[dut.running_tag.seq] ? cand_block[dut.running_tag.seq] : 8'h00;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

  task automatic apply(input logic [RECORD_W-1:0] value);
    lambda = value[15:0];
    level_cost = value[143:16];
    type_cost = value[271:144];
    threshold = value[303:272];
    threshold_apply = value[307:304];
    rate_valid = value[308];
    rate_tag = value[314:309];
    rate_magnitude = value[346:315];
    rate_last = value[347];
    sse_valid = value[348];
    sse_tag = value[354:349];
    cand_start = value[355];
    sse_recon = value[483:356];
    sse_residual = value[611:484];
    sse_last = value[612];
    if (!rate_valid) begin
      lambda = 'x;
      level_cost = 'x;
      type_cost = 'x;
      rate_tag = 'x;
      rate_magnitude = 'x;
      rate_last = 1'bx;
    end
    if (!sse_valid) begin
      sse_tag = 'x;
      cand_start = 1'bx;
      sse_recon = 'x;
      sse_residual = 'x;
      sse_last = 1'bx;
    end
  endtask

  task automatic check(input string name, input logic [63:0] seen, input logic [63:0] wanted, input int cycle);
    if (seen !== wanted) begin
      errors++;
      if (errors <= 10) begin
        $display("cycle %0d: %s is %h, expected %h", cycle, name, seen, wanted);
      end
    end
  endtask

  initial begin
    errors = 0;
    finished = 0;
    aborted = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/arith/sse_rate.hex";
    end
    vectors[0] = '0;
    $readmemh(path, vectors);
    cycles = int'(vectors[0][63:32]);
    if (vectors[0][31:0] !== MAGIC || cycles < 1 || cycles > MAX_CYCLES) begin
      $display("BENCH FAIL: no vectors in %s", path);
      $error("no vectors");
      $finish;
    end

    apply('0);
    threshold = 'x;
    threshold_apply = 'x;
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      record = vectors[cycle + 1];
      apply(record);
      #0.5;

      check("done_valid", 64'(done_valid), 64'(record[OUT]), cycle);
      check("abort_valid", 64'(abort_valid), 64'(record[OUT+40]), cycle);
      check("best_valid", 64'(best_valid), 64'(record[OUT+47]), cycle);
      if (record[OUT] && done_valid) begin
        check("done_tag", 64'(done_tag), 64'(record[OUT+6:OUT+1]), cycle);
        check("done_cost", 64'(done_cost), 64'(record[OUT+38:OUT+7]), cycle);
        check("done_aborted", 64'(done_aborted), 64'(record[OUT+39]), cycle);
        if (done_aborted) begin
          aborted++;
        end else begin
          finished++;
        end
      end
      if (record[OUT+40] && abort_valid) begin
        check("abort_tag", 64'(abort_tag), 64'(record[OUT+46:OUT+41]), cycle);
      end
      if (record[OUT+47] && best_valid) begin
        check("best_type", 64'(best_type), 64'(record[OUT+51:OUT+48]), cycle);
        check("best_cost", 64'(best_cost), 64'(record[OUT+83:OUT+52]), cycle);
      end
      @(negedge clk);
    end

    $display("rdo_sse_rate: %0d cycles, %0d types finished, %0d aborted, %0d errors", cycles, finished, aborted, errors);
    if (errors == 0 && finished > 0 && aborted > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end
    $finish;
  end

endmodule
