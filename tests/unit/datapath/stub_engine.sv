// Stand-in for rdo_engine in the datapath unit bench. It keeps the engine's
// port contract (a beat carries one segment of each line unit's line, a line
// of N points takes N/4 beats in and N/4 beats out, outputs in line order,
// an abort drops every line of its tag, including the rest of a line that it
// cuts, which the feed still delivers, a beat leaves LATENCY cycles after it
// entered, as in the real engine; with one line unit the two lines of a pair
// come one after the other by in_cfg.segment and leave together, LATENCY
// cycles after the second) but its transforms are exact
// permutations and scalings, so that a block survives the round trip through
// the quantizer at qindex 0 and the bench can predict every level.
//   kind      forward                     inverse
//   DCT       x                           x
//   ADST      -x                          -x
//   FLIPADST  x reversed                  x reversed
//   IDTX      2x rotated left by one      rotated right by one, halved
// The forward column pass multiplies by 4 and the inverse column pass divides
// by 4, the step of qindex 0.
module rdo_engine
  import rdo_pkg::*;
#(
  parameter bit INVERSE = 1'b0,
  parameter int META_W = 8,
  parameter int LATENCY = rdo_txfm_pkg::engine_latency(INVERSE)
) (
  input  logic clk,
  input  logic rst,
  input  logic in_valid,
  input  line_cfg_t in_cfg,
  input  logic [TILE_SAMPLES*SAMPLE_W-1:0] in_data,
  input  logic [META_W-1:0] in_meta,
  output logic in_ready,
  output logic out_valid,
  output logic [TILE_SAMPLES*ENGINE_OUT_W-1:0] out_data,
  output logic [2:0] out_beat,
  output logic [META_W-1:0] out_meta,
  input  logic abort_valid,
  input  tag_t abort_tag
);

  typedef struct {
    longint ready;
    tag_t tag;
    logic [TILE_SAMPLES*ENGINE_OUT_W-1:0] data;
    logic [2:0] beat;
    logic [META_W-1:0] meta;
  } beat_t;

  beat_t queue [$];
  longint now = 0;

  // Line pair being collected
  int collected = 0;
  bit dropping = 1'b0;
  longint first_time;
  line_cfg_t cfg;
  logic [META_W-1:0] meta;
  int line0 [32];
  int line1 [32];
  bit first_held = 1'b0;
  tag_t first_tag;

  assign in_ready = 1'b1;

  function automatic int transform_point(input line_cfg_t c, input int line [32], input int i);
    int n;
    int value;
    n = 1 << c.n_log2;
    case (c.kind)
      KIND_DCT: value = line[i];
      KIND_ADST: value = -line[i];
      KIND_FLIPADST: value = line[n - 1 - i];
      default: begin
        if (INVERSE) begin
          value = line[(i + n - 1) % n] / 2;
        end else begin
          value = 2 * line[(i + 1) % n];
        end
      end
    endcase
    if (c.pass == PASS_COLUMN) begin
      value = INVERSE ? value / 4 : value * 4;
    end
    return value;
  endfunction

  always @(posedge clk) begin
    now++;
    if (rst) begin
      queue.delete();
      collected = 0;
      out_valid <= 1'b0;
    end else begin
      if (abort_valid) begin
        for (int q = queue.size() - 1; q >= 0; q--) begin
          if (queue[q].tag == abort_tag) begin
            queue.delete(q);
          end
        end
        if (collected > 0 && cfg.tag == abort_tag) begin
          dropping = 1'b1;
        end
        if (first_held && first_tag == abort_tag) begin
          first_held = 1'b0;
        end
      end
      if (in_valid) begin
        if (collected == 0) begin
          cfg = in_cfg;
          meta = in_meta;
          first_time = now;
          dropping = abort_valid && in_cfg.tag == abort_tag;
        end
        for (int k = 0; k < 4; k++) begin
          if (LINE_UNITS == 2 || !in_cfg.segment) begin
            line0[4 * collected + k] = int'($signed(in_data[16 * k +: 16]));
          end
          if (LINE_UNITS == 2 || in_cfg.segment) begin
            line1[4 * collected + k] = int'($signed(in_data[16 * (k + 4) +: 16]));
          end
        end
        collected++;
        if (collected == (1 << cfg.n_log2) / 4 && LINE_UNITS == 1 && !cfg.segment) begin
          first_held = !dropping;
          first_tag = cfg.tag;
          collected = 0;
        end else if (collected == (1 << cfg.n_log2) / 4) begin
          if (LINE_UNITS == 1 && !first_held) begin
            dropping = 1'b1;
          end
          first_held = 1'b0;
          for (int b = 0; b < collected && !dropping; b++) begin
            beat_t entry;
            // One less than LATENCY, because the output below is registered
            entry.ready = first_time + longint'(LATENCY) - 1 + longint'(b);
            entry.tag = cfg.tag;
            entry.beat = 3'(b);
            entry.meta = meta;
            for (int k = 0; k < 4; k++) begin
              entry.data[ENGINE_OUT_W * k +: ENGINE_OUT_W] = ENGINE_OUT_W'(transform_point(cfg, line0, 4 * b + k));
              entry.data[ENGINE_OUT_W * (k + 4) +: ENGINE_OUT_W] = ENGINE_OUT_W'(transform_point(cfg, line1, 4 * b + k));
            end
            queue.push_back(entry);
          end
          collected = 0;
        end
      end
      out_valid <= 1'b0;
      if (queue.size() > 0 && queue[0].ready <= now) begin
        out_valid <= 1'b1;
        out_data <= queue[0].data;
        out_beat <= queue[0].beat;
        out_meta <= queue[0].meta;
        void'(queue.pop_front());
      end
    end
  end

endmodule
