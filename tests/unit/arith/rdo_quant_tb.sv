// Unit bench of rdo_quant: drives the vector file's inputs cycle by cycle and checks every output
module rdo_quant_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rdo_pkg::*;

  localparam int RECORD_W = 768;
  localparam int MAX_CYCLES = 65536;
  localparam int MAGIC = 32'h51554E54;
  localparam int OUT = 256;

  logic clk;
  logic rst;
  logic [RECORD_W-1:0] vectors [MAX_CYCLES+1];
  logic [RECORD_W-1:0] record;
  string path;
  int cycles;
  int errors;
  int beats;
  int dropped;

  logic in_valid;
  logic [TILE_SAMPLES*ENGINE_OUT_W-1:0] in_coef;
  logic [TILE_SAMPLES-1:0] in_dc;
  logic [7:0] in_qindex;
  logic in_dq_shift;
  tag_t in_tag;
  logic [7:0] in_meta;
  logic abort_valid;
  tag_t abort_tag;
  logic out_valid;
  logic [TILE_SAMPLES*LEVEL_W-1:0] out_level;
  logic [TILE_SAMPLES*SAMPLE_W-1:0] out_dequant;
  logic [TILE_SAMPLES*4-1:0] out_magnitude;
  tag_t out_tag;
  logic [7:0] out_meta;

  rdo_quant #(
    .META_W(8)
  ) dut (
    .clk(clk),
    .rst(rst),
    .in_valid(in_valid),
    .in_coef(in_coef),
    .in_dc(in_dc),
    .in_qindex(in_qindex),
    .in_dq_shift(in_dq_shift),
    .in_tag(in_tag),
    .in_meta(in_meta),
    .abort_valid(abort_valid),
    .abort_tag(abort_tag),
    .out_valid(out_valid),
    .out_level(out_level),
    .out_dequant(out_dequant),
    .out_magnitude(out_magnitude),
    .out_tag(out_tag),
    .out_meta(out_meta)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

  task automatic idle();
    in_valid = 1'b0;
    in_coef = '0;
    in_dc = '0;
    in_qindex = '0;
    in_dq_shift = 1'b0;
    in_tag = '0;
    in_meta = '0;
    abort_valid = 1'b0;
    abort_tag = '0;
  endtask

  task automatic check(input string name, input logic [RECORD_W-1:0] seen, input logic [RECORD_W-1:0] wanted, input int cycle);
    if (seen !== wanted) begin
      errors++;
      if (errors <= 10) begin
        $display("cycle %0d: %s is %h, expected %h", cycle, name, seen, wanted);
      end
    end
  endtask

  initial begin
    errors = 0;
    beats = 0;
    dropped = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/arith/quant.hex";
    end
    vectors[0] = '0;
    $readmemh(path, vectors);
    cycles = int'(vectors[0][63:32]);
    if (vectors[0][31:0] !== MAGIC || cycles < 1 || cycles > MAX_CYCLES) begin
      $display("BENCH FAIL: no vectors in %s", path);
      $error("no vectors");
      $finish;
    end

    idle();
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      record = vectors[cycle + 1];
      in_coef = record[143:0];
      in_dc = record[151:144];
      in_qindex = record[159:152];
      in_dq_shift = record[160];
      in_tag = record[166:161];
      in_meta = record[174:167];
      in_valid = record[175];
      abort_valid = record[176];
      abort_tag = record[182:177];
      if (!in_valid) begin
        in_coef = 'x;
        in_dc = 'x;
        in_qindex = 'x;
        in_dq_shift = 1'bx;
        in_tag = 'x;
        in_meta = 'x;
      end
      if (!abort_valid) begin
        abort_tag = 'x;
      end
      #0.5;

      check("out_valid", RECORD_W'(out_valid), RECORD_W'(record[OUT]), cycle);
      if (record[OUT] && out_valid) begin
        beats++;
        check("out_tag", RECORD_W'(out_tag), RECORD_W'(record[OUT+6:OUT+1]), cycle);
        check("out_meta", RECORD_W'(out_meta), RECORD_W'(record[OUT+14:OUT+7]), cycle);
        check("out_magnitude", RECORD_W'(out_magnitude), RECORD_W'(record[OUT+46:OUT+15]), cycle);
        check("out_level", RECORD_W'(out_level), RECORD_W'(record[OUT+174:OUT+47]), cycle);
        check("out_dequant", RECORD_W'(out_dequant), RECORD_W'(record[OUT+302:OUT+175]), cycle);
      end
      if (abort_valid) begin
        dropped++;
      end
      @(negedge clk);
    end

    $display("rdo_quant: %0d cycles, %0d beats checked, %0d aborts, %0d errors", cycles, beats, dropped, errors);
    if (errors == 0 && beats > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end
    $finish;
  end

endmodule
