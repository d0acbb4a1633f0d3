// Transform engine tables: butterfly networks, value placement and stage controls
package rdo_txfm_pkg;
  import rdo_pkg::*;

  // Jobs: a line goes through the layer stages as one or two jobs
  typedef enum logic [2:0] {
    JOB_D4 = 3'd0,
    JOB_A4 = 3'd1,
    JOB_ID = 3'd2,
    JOB_D8 = 3'd3,
    JOB_T8A = 3'd4,
    JOB_D16 = 3'd5,
    JOB_T16A = 3'd6,
    JOB_T16D = 3'd7
  } job_t;

  localparam int STAGES = 7;
  localparam int CODES = 32;
  localparam int LINE_CODES = 128;

  // Stage kinds, forward order; the inverse engine uses them in reverse order
  typedef enum logic [1:0] {
    STAGE_C32 = 2'd0,
    STAGE_ADD = 2'd1,
    STAGE_ROT = 2'd2,
    STAGE_ROT2 = 2'd3
  } stage_kind_t;

  // Datapath widths
  function automatic int data_w(bit inverse);
    return inverse ? 18 : 16;
  endfunction

  // Products are kept modulo 2^(data_w + 12): the rounded result is bits [data_w + 11:12]
  function automatic int product_w(bit inverse);
    return data_w(inverse) + 12;
  endfunction

  // Window offsets and depths, derived in the Engine chapter
  localparam int INPUT_OFFSET = 7;
  localparam int INPUT_DEPTH = 15;

  function automatic int output_offset(bit inverse);
    return inverse ? 7 : 6;
  endfunction

  function automatic int output_depth(bit inverse);
    return inverse ? 15 : 13;
  endfunction

  function automatic stage_kind_t stage_kind(bit inverse, int stage);
    int k;
    k = inverse ? STAGES - 1 - stage : stage;
    case (k)
      0: return STAGE_C32;
      2, 4: return STAGE_ROT;
      6: return STAGE_ROT2;
      default: return STAGE_ADD;
    endcase
  endfunction

  function automatic int stage_offset(bit inverse, int stage);
    if (inverse) begin
      return (stage >= 3 && stage <= 5) ? 1 : 0;
    end
    return (stage >= 2 && stage <= 4) ? 1 : 0;
  endfunction

  function automatic int stage_depth(bit inverse, int stage);
    return 2 * stage_offset(inverse, stage) + 1;
  endfunction

  function automatic int stage_latency(bit inverse, int stage);
    case (stage_kind(inverse, stage))
      STAGE_C32: return 2;
      STAGE_ROT: return 3;
      STAGE_ROT2: return 4;
      default: return 1;
    endcase
  endfunction

  // Output stage cycles: the forward one adds its 2:1 scaling and clamps a cycle later
  function automatic int scatter_latency(bit inverse);
    return inverse ? 3 : 4;
  endfunction

  // Cycle, after a beat enters the engine, at which it reaches stage boundary b
  function automatic int engine_boundary(bit inverse, int boundary);
    int t;
    t = (inverse ? 3 : 1) + INPUT_OFFSET + 2;
    for (int k = 0; k < boundary; k++) begin
      t = t + stage_offset(inverse, k) + stage_latency(inverse, k);
    end
    return t;
  endfunction

  // Cycles from a line's first beat in to its first beat out. The sequencer
  // releases column passes by this figure, so it is the engine's own.
  function automatic int engine_latency(bit inverse);
    return engine_boundary(inverse, STAGES) + output_offset(inverse) + scatter_latency(inverse);
  endfunction

  // Constants
  localparam int COS128 [65] = '{
    4096, 4095, 4091, 4085, 4076, 4065, 4052, 4036,
    4017, 3996, 3973, 3948, 3920, 3889, 3857, 3822,
    3784, 3745, 3703, 3659, 3612, 3564, 3513, 3461,
    3406, 3349, 3290, 3229, 3166, 3102, 3035, 2967,
    2896, 2824, 2751, 2675, 2598, 2520, 2440, 2359,
    2276, 2191, 2106, 2019, 1931, 1842, 1751, 1660,
    1567, 1474, 1380, 1285, 1189, 1092, 995, 897,
    799, 700, 601, 501, 401, 301, 201, 101,
    0
  };
  localparam int SINPI [5] = '{0, 1321, 2482, 3344, 3803};
  localparam int HALF_SQRT2 = 2896;
  localparam int SQRT2 = 5793;
  localparam int UNITY = 4096;

  function automatic int cos128(input int angle);
    int a;
    a = angle & 255;
    if (a <= 64) begin
      return COS128[a];
    end
    if (a <= 128) begin
      return -COS128[128 - a];
    end
    if (a <= 192) begin
      return -COS128[a - 128];
    end
    return COS128[256 - a];
  endfunction

  function automatic int sin128(input int angle);
    return cos128(angle - 64);
  endfunction

  function automatic int brev(input int bits, input int value);
    int result;
    result = 0;
    for (int i = 0; i < bits; i++) begin
      if (((value >> i) & 1) != 0) begin
        result = result | (1 << (bits - 1 - i));
      end
    end
    return result;
  endfunction

  // Network steps
  typedef enum logic [1:0] {
    OP_PASS = 2'd0,
    OP_ADD = 2'd1,
    OP_ROT = 2'd2
  } op_kind_t;

  typedef struct packed {
    op_kind_t kind;
    logic [3:0] a;
    logic [3:0] b;
    logic sub_b;
    logic signed [13:0] wa;
    logic signed [13:0] wb;
  } net_op_t;

  typedef net_op_t [15:0] net_layer_t;

  function automatic net_op_t op_pass(input int a);
    net_op_t op;
    op = '0;
    op.kind = OP_PASS;
    op.a = 4'(a);
    return op;
  endfunction

  function automatic net_op_t op_add(input int a, input int b, input bit sub_b);
    net_op_t op;
    op = '0;
    op.kind = OP_ADD;
    op.a = 4'(a);
    op.b = 4'(b);
    op.sub_b = sub_b;
    return op;
  endfunction

  function automatic net_op_t op_rot(input int a, input int wa, input int b, input int wb);
    net_op_t op;
    op = '0;
    op.kind = OP_ROT;
    op.a = 4'(a);
    op.b = 4'(b);
    op.wa = 14'(wa);
    op.wb = 14'(wb);
    return op;
  endfunction

  function automatic net_layer_t identity_layer();
    net_layer_t layer;
    for (int e = 0; e < 16; e++) begin
      layer[e] = op_pass(e);
    end
    return layer;
  endfunction

  // Forward rotation pair of the reference encoder: out[a] = (ca a + cb b), out[b] = (ca b - cb a)
  function automatic net_layer_t fwd_pair(input net_layer_t layer, input int a, input int b, input int ca, input int cb);
    net_layer_t result;
    result = layer;
    result[a] = op_rot(a, COS128[ca], b, COS128[cb]);
    result[b] = op_rot(b, COS128[ca], a, -COS128[cb]);
    return result;
  endfunction

  // Inverse butterfly rotation B(a, b, angle, flip) of the AV1 specification
  function automatic net_layer_t inv_b(input net_layer_t layer, input int a, input int b, input int angle, input bit flip);
    net_layer_t result;
    net_op_t x;
    net_op_t y;
    result = layer;
    x = op_rot(a, cos128(angle), b, -sin128(angle));
    y = op_rot(a, sin128(angle), b, cos128(angle));
    result[a] = flip ? y : x;
    result[b] = flip ? x : y;
    return result;
  endfunction

  // Inverse Hadamard rotation H(a, b, flip)
  function automatic net_layer_t inv_h(input net_layer_t layer, input int a, input int b, input bit flip);
    net_layer_t result;
    int x;
    int y;
    result = layer;
    x = flip ? b : a;
    y = flip ? a : b;
    result[x] = op_add(x, y, 1'b0);
    result[y] = op_add(x, y, 1'b1);
    return result;
  endfunction

  // Forward 16-point ADST after the input permutation (FFT order)
  function automatic net_layer_t fwd_t16a(input int stage);
    net_layer_t l;
    l = identity_layer();
    case (stage)
      0: begin
        for (int k = 2; k < 16; k += 4) begin
          l[k] = op_rot(k, COS128[32], k + 1, COS128[32]);
          l[k + 1] = op_rot(k, COS128[32], k + 1, -COS128[32]);
        end
      end
      1, 3, 5: begin
        for (int e = 0; e < 16; e++) begin
          int m;
          m = 1 << ((stage + 1) / 2);
          l[e] = ((e & m) != 0) ? op_add(e ^ m, e, 1'b1) : op_add(e, e | m, 1'b0);
        end
      end
      2: begin
        for (int k = 4; k < 16; k += 8) begin
          l[k] = op_rot(k, COS128[16], k + 1, COS128[48]);
          l[k + 1] = op_rot(k, COS128[48], k + 1, -COS128[16]);
          l[k + 2] = op_rot(k + 2, -COS128[48], k + 3, COS128[16]);
          l[k + 3] = op_rot(k + 2, COS128[16], k + 3, COS128[48]);
        end
      end
      4: begin
        l[8] = op_rot(8, COS128[8], 9, COS128[56]);
        l[9] = op_rot(8, COS128[56], 9, -COS128[8]);
        l[10] = op_rot(10, COS128[40], 11, COS128[24]);
        l[11] = op_rot(10, COS128[24], 11, -COS128[40]);
        l[12] = op_rot(12, -COS128[56], 13, COS128[8]);
        l[13] = op_rot(12, COS128[8], 13, COS128[56]);
        l[14] = op_rot(14, -COS128[24], 15, COS128[40]);
        l[15] = op_rot(14, COS128[40], 15, COS128[24]);
      end
      6: begin
        for (int k = 0; k < 8; k++) begin
          l[2 * k] = op_rot(2 * k, COS128[2 + 8 * k], 2 * k + 1, COS128[62 - 8 * k]);
          l[2 * k + 1] = op_rot(2 * k, COS128[62 - 8 * k], 2 * k + 1, -COS128[2 + 8 * k]);
        end
      end
      default: ;
    endcase
    return l;
  endfunction

  // Forward odd half of the 32-point DCT, entries 16..31 held as 0..15
  function automatic net_layer_t fwd_t16d(input int stage);
    net_layer_t l;
    l = identity_layer();
    case (stage)
      0: begin
        for (int e = 4; e < 8; e++) begin
          l[e] = op_rot(e, -COS128[32], 15 - e, COS128[32]);
          l[15 - e] = op_rot(15 - e, COS128[32], e, COS128[32]);
        end
      end
      1: begin
        for (int e = 0; e < 4; e++) begin
          l[e] = op_add(e, 7 - e, 1'b0);
          l[7 - e] = op_add(e, 7 - e, 1'b1);
          l[8 + e] = op_add(15 - e, 8 + e, 1'b1);
          l[15 - e] = op_add(15 - e, 8 + e, 1'b0);
        end
      end
      2: begin
        l[2] = op_rot(2, -COS128[16], 13, COS128[48]);
        l[3] = op_rot(3, -COS128[16], 12, COS128[48]);
        l[4] = op_rot(4, -COS128[48], 11, -COS128[16]);
        l[5] = op_rot(5, -COS128[48], 10, -COS128[16]);
        l[10] = op_rot(10, COS128[48], 5, -COS128[16]);
        l[11] = op_rot(11, COS128[48], 4, -COS128[16]);
        l[12] = op_rot(12, COS128[16], 3, COS128[48]);
        l[13] = op_rot(13, COS128[16], 2, COS128[48]);
      end
      3: begin
        for (int g = 0; g < 16; g += 8) begin
          l[g] = op_add(g, g + 3, 1'b0);
          l[g + 1] = op_add(g + 1, g + 2, 1'b0);
          l[g + 2] = op_add(g + 1, g + 2, 1'b1);
          l[g + 3] = op_add(g, g + 3, 1'b1);
          l[g + 4] = op_add(g + 7, g + 4, 1'b1);
          l[g + 5] = op_add(g + 6, g + 5, 1'b1);
          l[g + 6] = op_add(g + 6, g + 5, 1'b0);
          l[g + 7] = op_add(g + 7, g + 4, 1'b0);
        end
      end
      4: begin
        l[1] = op_rot(1, -COS128[8], 14, COS128[56]);
        l[2] = op_rot(2, -COS128[56], 13, -COS128[8]);
        l[5] = op_rot(5, -COS128[40], 10, COS128[24]);
        l[6] = op_rot(6, -COS128[24], 9, -COS128[40]);
        l[9] = op_rot(9, COS128[24], 6, -COS128[40]);
        l[10] = op_rot(10, COS128[40], 5, COS128[24]);
        l[13] = op_rot(13, COS128[56], 2, -COS128[8]);
        l[14] = op_rot(14, COS128[8], 1, COS128[56]);
      end
      5: begin
        for (int g = 0; g < 16; g += 4) begin
          l[g] = op_add(g, g + 1, 1'b0);
          l[g + 1] = op_add(g, g + 1, 1'b1);
          l[g + 2] = op_add(g + 3, g + 2, 1'b1);
          l[g + 3] = op_add(g + 3, g + 2, 1'b0);
        end
      end
      6: begin
        for (int k = 0; k < 8; k++) begin
          int a;
          a = (k == 0) ? 62 : (k == 1) ? 30 : (k == 2) ? 46 : (k == 3) ? 14 :
              (k == 4) ? 54 : (k == 5) ? 22 : (k == 6) ? 38 : 6;
          l = fwd_pair(l, k, 15 - k, a, 64 - a);
        end
      end
      default: ;
    endcase
    return l;
  endfunction

  // Forward 16-point DCT after its first butterfly; its even half is the 8- and 4-point DCT
  function automatic net_layer_t fwd_d16(input int stage);
    net_layer_t l;
    l = identity_layer();
    case (stage)
      2: begin
        l[10] = op_rot(10, -COS128[32], 13, COS128[32]);
        l[13] = op_rot(13, COS128[32], 10, COS128[32]);
        l[11] = op_rot(11, -COS128[32], 12, COS128[32]);
        l[12] = op_rot(12, COS128[32], 11, COS128[32]);
      end
      3: begin
        for (int i = 0; i < 4; i++) begin
          l[i] = op_add(i, 7 - i, 1'b0);
          l[7 - i] = op_add(i, 7 - i, 1'b1);
        end
        l[8] = op_add(8, 11, 1'b0);
        l[9] = op_add(9, 10, 1'b0);
        l[10] = op_add(9, 10, 1'b1);
        l[11] = op_add(8, 11, 1'b1);
        l[12] = op_add(15, 12, 1'b1);
        l[13] = op_add(14, 13, 1'b1);
        l[14] = op_add(14, 13, 1'b0);
        l[15] = op_add(15, 12, 1'b0);
      end
      4: begin
        l[5] = op_rot(5, -COS128[32], 6, COS128[32]);
        l[6] = op_rot(6, COS128[32], 5, COS128[32]);
        l[9] = op_rot(9, -COS128[16], 14, COS128[48]);
        l[14] = op_rot(14, COS128[16], 9, COS128[48]);
        l[10] = op_rot(10, -COS128[48], 13, -COS128[16]);
        l[13] = op_rot(13, COS128[48], 10, -COS128[16]);
      end
      5: begin
        l[0] = op_add(0, 3, 1'b0);
        l[1] = op_add(1, 2, 1'b0);
        l[2] = op_add(1, 2, 1'b1);
        l[3] = op_add(0, 3, 1'b1);
        l[4] = op_add(4, 5, 1'b0);
        l[5] = op_add(4, 5, 1'b1);
        l[6] = op_add(7, 6, 1'b1);
        l[7] = op_add(7, 6, 1'b0);
        for (int g = 8; g < 16; g += 4) begin
          l[g] = op_add(g, g + 1, 1'b0);
          l[g + 1] = op_add(g, g + 1, 1'b1);
          l[g + 2] = op_add(g + 3, g + 2, 1'b1);
          l[g + 3] = op_add(g + 3, g + 2, 1'b0);
        end
      end
      6: begin
        l[0] = op_rot(0, COS128[32], 1, COS128[32]);
        l[1] = op_rot(0, COS128[32], 1, -COS128[32]);
        l = fwd_pair(l, 2, 3, 48, 16);
        l = fwd_pair(l, 4, 7, 56, 8);
        l = fwd_pair(l, 5, 6, 24, 40);
        for (int k = 0; k < 4; k++) begin
          int a;
          a = (k == 0) ? 60 : (k == 1) ? 28 : (k == 2) ? 44 : 12;
          l = fwd_pair(l, 8 + k, 15 - k, a, 64 - a);
        end
      end
      default: ;
    endcase
    return l;
  endfunction

  // Forward 8-point ADST after the input permutation
  function automatic net_layer_t fwd_t8a(input int stage);
    net_layer_t l;
    l = identity_layer();
    case (stage)
      2: begin
        for (int k = 2; k < 8; k += 4) begin
          l[k] = op_rot(k, COS128[32], k + 1, COS128[32]);
          l[k + 1] = op_rot(k, COS128[32], k + 1, -COS128[32]);
        end
      end
      3, 5: begin
        for (int e = 0; e < 8; e++) begin
          int m;
          m = (stage == 3) ? 2 : 4;
          l[e] = ((e & m) != 0) ? op_add(e ^ m, e, 1'b1) : op_add(e, e | m, 1'b0);
        end
      end
      4: begin
        l[4] = op_rot(4, COS128[16], 5, COS128[48]);
        l[5] = op_rot(4, COS128[48], 5, -COS128[16]);
        l[6] = op_rot(6, -COS128[48], 7, COS128[16]);
        l[7] = op_rot(6, COS128[16], 7, COS128[48]);
      end
      6: begin
        for (int k = 0; k < 4; k++) begin
          l[2 * k] = op_rot(2 * k, COS128[4 + 16 * k], 2 * k + 1, COS128[60 - 16 * k]);
          l[2 * k + 1] = op_rot(2 * k, COS128[60 - 16 * k], 2 * k + 1, -COS128[4 + 16 * k]);
        end
      end
      default: ;
    endcase
    return l;
  endfunction

  // Inverse 16-point DCT without its last Hadamard step (done at the output)
  function automatic net_layer_t inv_d16(input int stage);
    net_layer_t l;
    l = identity_layer();
    case (stage)
      0: begin
        for (int i = 0; i < 4; i++) begin
          l = inv_b(l, 8 + i, 15 - i, 12 + (brev(2, 3 - i) << 4), 1'b0);
        end
        for (int i = 0; i < 2; i++) begin
          l = inv_b(l, 4 + i, 7 - i, 56 - 32 * i, 1'b0);
          l = inv_b(l, 2 * i, 2 * i + 1, 32 + 16 * i, i == 0);
        end
      end
      1: begin
        for (int i = 0; i < 4; i++) begin
          l = inv_h(l, 8 + 2 * i, 9 + 2 * i, (i & 1) != 0);
        end
        for (int i = 0; i < 2; i++) begin
          l = inv_h(l, 4 + 2 * i, 5 + 2 * i, i == 1);
          l = inv_h(l, i, 3 - i, 1'b0);
        end
      end
      2: begin
        for (int i = 0; i < 2; i++) begin
          l = inv_b(l, 14 - i, 9 + i, 48 + 64 * i, 1'b1);
        end
        l = inv_b(l, 6, 5, 32, 1'b1);
      end
      3: begin
        for (int i = 0; i < 2; i++) begin
          for (int j = 0; j < 2; j++) begin
            l = inv_h(l, 8 + 4 * i + j, 11 + 4 * i - j, i == 1);
          end
        end
        for (int i = 0; i < 4; i++) begin
          l = inv_h(l, i, 7 - i, 1'b0);
        end
      end
      4: begin
        for (int i = 0; i < 2; i++) begin
          l = inv_b(l, 13 - i, 10 + i, 32, 1'b1);
        end
      end
      default: ;
    endcase
    return l;
  endfunction

  // Inverse odd half of the 32-point DCT, entries 16..31 held as 0..15, without the last step
  function automatic net_layer_t inv_t16d(input int stage);
    net_layer_t l;
    l = identity_layer();
    case (stage)
      0: begin
        for (int i = 0; i < 8; i++) begin
          l = inv_b(l, i, 15 - i, 6 + (brev(3, 7 - i) << 3), 1'b0);
        end
      end
      1: begin
        for (int i = 0; i < 8; i++) begin
          l = inv_h(l, 2 * i, 2 * i + 1, (i & 1) != 0);
        end
      end
      2: begin
        for (int i = 0; i < 2; i++) begin
          for (int j = 0; j < 2; j++) begin
            l = inv_b(l, 14 - 4 * i - j, 1 + 4 * i + j, 24 + (j << 6) + ((1 - i) << 5), 1'b1);
          end
        end
      end
      3: begin
        for (int i = 0; i < 4; i++) begin
          for (int j = 0; j < 2; j++) begin
            l = inv_h(l, 4 * i + j, 3 + 4 * i - j, (i & 1) != 0);
          end
        end
      end
      4: begin
        for (int i = 0; i < 4; i++) begin
          l = inv_b(l, 13 - i, 2 + i, 48 + (i >> 1) * 64, 1'b1);
        end
      end
      5: begin
        for (int i = 0; i < 2; i++) begin
          for (int j = 0; j < 4; j++) begin
            l = inv_h(l, 8 * i + j, 7 + 8 * i - j, i == 1);
          end
        end
      end
      6: begin
        for (int i = 0; i < 4; i++) begin
          l = inv_b(l, 11 - i, 4 + i, 32, 1'b1);
        end
      end
      default: ;
    endcase
    return l;
  endfunction

  // Inverse 16-point ADST after the input permutation
  function automatic net_layer_t inv_t16a(input int stage);
    net_layer_t l;
    l = identity_layer();
    case (stage)
      0: begin
        for (int i = 0; i < 8; i++) begin
          l = inv_b(l, 2 * i, 2 * i + 1, 62 - 8 * i, 1'b1);
        end
      end
      1: begin
        for (int i = 0; i < 8; i++) begin
          l = inv_h(l, i, 8 + i, 1'b0);
        end
      end
      2: begin
        for (int i = 0; i < 2; i++) begin
          l = inv_b(l, 8 + 2 * i, 9 + 2 * i, 56 - 32 * i, 1'b1);
          l = inv_b(l, 13 + 2 * i, 12 + 2 * i, 8 + 32 * i, 1'b1);
        end
      end
      3: begin
        for (int i = 0; i < 4; i++) begin
          for (int j = 0; j < 2; j++) begin
            l = inv_h(l, 8 * j + i, 4 + 8 * j + i, 1'b0);
          end
        end
      end
      4: begin
        for (int i = 0; i < 2; i++) begin
          for (int j = 0; j < 2; j++) begin
            l = inv_b(l, 4 + 8 * j + 3 * i, 5 + 8 * j + i, 48 - 32 * i, 1'b1);
          end
        end
      end
      5: begin
        for (int i = 0; i < 2; i++) begin
          for (int j = 0; j < 4; j++) begin
            l = inv_h(l, 4 * j + i, 2 + 4 * j + i, 1'b0);
          end
        end
      end
      6: begin
        for (int i = 0; i < 4; i++) begin
          l = inv_b(l, 2 + 4 * i, 3 + 4 * i, 32, 1'b1);
        end
      end
      default: ;
    endcase
    return l;
  endfunction

  // Inverse 8-point ADST after the input permutation
  function automatic net_layer_t inv_t8a(input int stage);
    net_layer_t l;
    l = identity_layer();
    case (stage)
      0: begin
        for (int i = 0; i < 4; i++) begin
          l = inv_b(l, 2 * i, 2 * i + 1, 60 - 16 * i, 1'b1);
        end
      end
      1: begin
        for (int i = 0; i < 4; i++) begin
          l = inv_h(l, i, 4 + i, 1'b0);
        end
      end
      2: begin
        for (int i = 0; i < 2; i++) begin
          l = inv_b(l, 4 + 3 * i, 5 + i, 48 - 32 * i, 1'b1);
        end
      end
      3: begin
        for (int i = 0; i < 2; i++) begin
          for (int j = 0; j < 2; j++) begin
            l = inv_h(l, 4 * j + i, 2 + 4 * j + i, 1'b0);
          end
        end
      end
      4: begin
        for (int i = 0; i < 2; i++) begin
          l = inv_b(l, 2 + 4 * i, 3 + 4 * i, 32, 1'b1);
        end
      end
      default: ;
    endcase
    return l;
  endfunction

  // Smaller DCTs are the even part of the 16-point network
  function automatic net_layer_t restrict_layer(input net_layer_t layer, input int entries);
    net_layer_t result;
    result = identity_layer();
    for (int e = 0; e < entries; e++) begin
      if (int'(layer[e].a) < entries && (layer[e].kind == OP_PASS || int'(layer[e].b) < entries)) begin
        result[e] = layer[e];
      end
    end
    return result;
  endfunction

  function automatic net_layer_t net_layer(bit inverse, job_t job, int stage);
    case (job)
      JOB_T16A: return inverse ? inv_t16a(stage) : fwd_t16a(stage);
      JOB_T16D: return inverse ? inv_t16d(stage) : fwd_t16d(stage);
      JOB_D16: return inverse ? inv_d16(stage) : fwd_d16(stage);
      JOB_T8A: return inverse ? inv_t8a(stage) : fwd_t8a(stage);
      JOB_D8: return restrict_layer(inverse ? inv_d16(stage) : fwd_d16(stage), 8);
      JOB_D4: return restrict_layer(inverse ? inv_d16(stage) : fwd_d16(stage), 4);
      default: return identity_layer();
    endcase
  endfunction

  function automatic int job_entries(job_t job);
    case (job)
      JOB_D4, JOB_A4, JOB_ID: return 4;
      JOB_D8, JOB_T8A: return 8;
      default: return 16;
    endcase
  endfunction

  function automatic int job_slots(job_t job);
    return job_entries(job) / 4;
  endfunction

  // Placement: slot and lane of every entry at every stage boundary
  typedef struct packed {
    logic [1:0] slot;
    logic [1:0] lane;
  } place_t;

  function automatic place_t make_place(input int slot, input int lane);
    place_t p;
    p.slot = 2'(slot);
    p.lane = 2'(lane);
    return p;
  endfunction

  function automatic int bit_of(input int value, input int index);
    return (value >> index) & 1;
  endfunction

  // FFT order of the odd DCT halves: rotations pair bit 0, additions bits 1, 2 and 3
  function automatic int odd16_order(input int k);
    return bit_of(k, 3) | ((bit_of(k, 2) ^ bit_of(k, 3)) << 1) | ((bit_of(k, 1) ^ bit_of(k, 2)) << 2)
           | ((bit_of(k, 0) ^ bit_of(k, 1)) << 3);
  endfunction

  function automatic int odd8_order(input int k);
    return bit_of(k, 2) | ((bit_of(k, 1) ^ bit_of(k, 2)) << 1) | ((bit_of(k, 0) ^ bit_of(k, 1)) << 2);
  endfunction

  function automatic place_t place16(input int b, input int k);
    int b0;
    int b1;
    int b2;
    int b3;
    b0 = bit_of(b, 0);
    b1 = bit_of(b, 1);
    b2 = bit_of(b, 2);
    b3 = bit_of(b, 3);
    if (k <= 2) begin
      return make_place(2 * b3 + b2, 2 * b1 + b0);
    end
    if (k == 3) begin
      return make_place(2 * b3 + b1, 2 * b2 + b0);
    end
    if (k == 4) begin
      return make_place(2 * b1 + b3, 2 * b2 + b0);
    end
    return make_place(2 * b1 + b2, 2 * b3 + b0);
  endfunction

  function automatic place_t place8(input int b, input int k);
    if (k <= 3) begin
      return make_place(bit_of(b, 2), 2 * bit_of(b, 1) + bit_of(b, 0));
    end
    return make_place(bit_of(b, 1), 2 * bit_of(b, 2) + bit_of(b, 0));
  endfunction

  function automatic place_t place_dct8(input int e, input int k);
    int odd;
    if (k <= 3) begin
      return make_place(e >> 2, e & 3);
    end
    if (e < 4) begin
      return make_place(0, e);
    end
    odd = e - 4;
    return make_place(1, 2 * (bit_of(odd, 0) ^ bit_of(odd, 1)) + bit_of(odd, 1));
  endfunction

  function automatic place_t place_dct16(input int e, input int k);
    place_t p;
    if (e < 8) begin
      return place_dct8(e, (k < 2) ? 2 : k);
    end
    p = place8(odd8_order(e - 8), (k < 2) ? 2 : k);
    p.slot = p.slot + 2'd2;
    return p;
  endfunction

  // The inverse network mirrors the forward one: its boundary k sits where the forward's 8-k does
  function automatic place_t place(bit inverse, job_t job, int e, int boundary);
    int k;
    k = boundary;
    if (inverse) begin
      k = (boundary == 0) ? 7 : 8 - boundary;
    end
    case (job)
      JOB_T16A: return place16(e, k);
      JOB_T16D: return place16(odd16_order(e), k);
      JOB_D16: return place_dct16(e, k);
      JOB_T8A: return place8(e, k);
      JOB_D8: return place_dct8(e, k);
      default: return make_place(0, e);
    endcase
  endfunction

  function automatic int entry_at(bit inverse, job_t job, int boundary, int slot, int lane);
    place_t p;
    for (int e = 0; e < job_entries(job); e++) begin
      p = place(inverse, job, e, boundary);
      if (int'(p.slot) == slot && int'(p.lane) == lane) begin
        return e;
      end
    end
    return -1;
  endfunction

  // Stage control codes: job and slot within the job
  function automatic job_t code_job(input int code);
    return job_t'(3'(code >> 2));
  endfunction

  function automatic int code_slot(input int code);
    return code & 3;
  endfunction

  function automatic bit code_valid(input int code);
    return code_slot(code) < job_slots(code_job(code));
  endfunction

  // An identity line is one slot; the slot field of its code holds n_log2 - 2
  function automatic int code_norm(input int code);
    return (code_job(code) == JOB_ID) ? (code & ~3) : code;
  endfunction

  // Booth radix-4 digits of a 14-bit constant
  typedef struct packed {
    logic [6:0] neg;
    logic [6:0] one;
    logic [6:0] two;
  } booth_t;

  function automatic booth_t booth(input int k);
    booth_t digits;
    int d;
    int below;
    digits = '0;
    for (int j = 0; j < 7; j++) begin
      below = (j == 0) ? 0 : bit_of(k, 2 * j - 1);
      d = below + bit_of(k, 2 * j) - 2 * bit_of(k, 2 * j + 1);
      digits.neg[j] = d < 0;
      digits.one[j] = (d == 1) || (d == -1);
      digits.two[j] = (d == 2) || (d == -2);
    end
    return digits;
  endfunction

  // Stage controls
  typedef struct packed {
    logic [1:0] lane;
    logic [1:0] tap;
  } source_t;

  typedef struct packed {
    source_t a;
    source_t b;
    logic use_b;
    logic sub_b;
  } add_lane_t;

  typedef add_lane_t [3:0] add_ctrl_t;

  // One-hot stage selects: position 4 tap + lane, a and b per lane
  typedef logic [11:0] stage_select_t;
  typedef stage_select_t [1:0] add_lane_select_t;
  typedef add_lane_select_t [3:0] add_select_t;

  function automatic add_select_t add_select(input add_ctrl_t c);
    add_select_t s;
    s = '0;
    for (int lane = 0; lane < 4; lane++) begin
      s[lane][0][4 * int'(c[lane].a.tap) + int'(c[lane].a.lane)] = 1'b1;
      if (c[lane].use_b) begin
        s[lane][1][4 * int'(c[lane].b.tap) + int'(c[lane].b.lane)] = 1'b1;
      end
    end
    return s;
  endfunction

  // Pair unit: P1 = k1 (x + y), P2 = k2 y, P3 = k3 x; u = P1 + P2, v = +-P1 + P3
  typedef struct packed {
    source_t x;
    source_t y;
    booth_t k1;
    booth_t k2;
    booth_t k3;
    logic p1_neg;
  } pair_ctrl_t;

  typedef struct packed {
    source_t pass0;
    source_t pass1;
    pair_ctrl_t pair;
  } rot_ctrl_t;

  typedef struct packed {
    pair_ctrl_t pair0;
    pair_ctrl_t pair1;
    logic [1:0] shift;
    logic adst4;
  } rot2_ctrl_t;

  // c32 lanes: lane 2 = Round2(2896 (x +- y)), lane 3 = Round2(2896 (x +- y)), or x and y passed
  typedef struct packed {
    source_t pass0;
    source_t pass1;
    source_t x;
    source_t y;
    logic rotate;
    logic sub2;
    logic sub3;
  } c32_ctrl_t;

  function automatic source_t source_of(bit inverse, job_t job, int stage, int e, int slot);
    source_t s;
    place_t p;
    p = place(inverse, job, e, stage);
    s.lane = p.lane;
    s.tap = 2'(stage_offset(inverse, stage) + slot - int'(p.slot));
    return s;
  endfunction

  function automatic add_ctrl_t add_entry(bit inverse, int stage, int code);
    add_ctrl_t c;
    job_t job;
    net_layer_t layer;
    net_op_t op;
    int e;
    c = '0;
    code = code_norm(code);
    if (!code_valid(code)) begin
      return c;
    end
    job = code_job(code);
    layer = net_layer(inverse, job, stage);
    for (int lane = 0; lane < 4; lane++) begin
      e = entry_at(inverse, job, stage + 1, code_slot(code), lane);
      op = layer[e];
      c[lane].a = source_of(inverse, job, stage, int'(op.a), code_slot(code));
      if (op.kind == OP_ADD) begin
        c[lane].b = source_of(inverse, job, stage, int'(op.b), code_slot(code));
        c[lane].use_b = 1'b1;
        c[lane].sub_b = op.sub_b;
      end
    end
    return c;
  endfunction

  // Coefficient of an entry in a rotation step
  function automatic int weight(net_op_t op, int e);
    if (op.kind == OP_PASS) begin
      return (int'(op.a) == e) ? UNITY : 0;
    end
    if (int'(op.a) == e) begin
      return int'(op.wa);
    end
    if (int'(op.b) == e) begin
      return int'(op.wb);
    end
    return 0;
  endfunction

  // Pair unit for the entries eu (output u) and ev (output v) of a rotation stage
  function automatic pair_ctrl_t pair_entry(bit inverse, job_t job, int stage, int slot, int eu, int ev);
    pair_ctrl_t c;
    net_layer_t layer;
    net_op_t opu;
    net_op_t opv;
    int x;
    int y;
    int cux;
    int cuy;
    int cvx;
    int cvy;
    int s;
    c = '0;
    layer = net_layer(inverse, job, stage);
    opu = layer[eu];
    opv = layer[ev];
    if (opu.kind == OP_PASS) begin
      // u takes y, v takes x
      x = int'(opv.a);
      y = int'(opu.a);
    end else begin
      x = int'(opu.a);
      y = int'(opu.b);
    end
    cux = weight(opu, x);
    cuy = weight(opu, y);
    cvx = weight(opv, x);
    cvy = weight(opv, y);
    if (cux != cvy && cux != -cvy) begin
      int t;
      t = x;
      x = y;
      y = t;
      t = cux;
      cux = cuy;
      cuy = t;
      t = cvx;
      cvx = cvy;
      cvy = t;
    end
    s = (cux == 0) ? 0 : (cvy == cux ? 1 : -1);
    c.x = source_of(inverse, job, stage, x, slot);
    c.y = source_of(inverse, job, stage, y, slot);
    c.k1 = booth(cux);
    c.k2 = booth(cuy - cux);
    c.k3 = booth(cvx - s * cux);
    c.p1_neg = s < 0;
    return c;
  endfunction

  // Scaling pair: u = k y, v = k x
  function automatic pair_ctrl_t scale_pair(input source_t x, input source_t y, input int k);
    pair_ctrl_t c;
    c = '0;
    c.x = x;
    c.y = y;
    c.k2 = booth(k);
    c.k3 = booth(k);
    return c;
  endfunction

  function automatic source_t direct(input int stage_lane, input int tap);
    source_t s;
    s.lane = 2'(stage_lane);
    s.tap = 2'(tap);
    return s;
  endfunction

  function automatic rot_ctrl_t rot_entry(bit inverse, int stage, int code);
    rot_ctrl_t c;
    job_t job;
    net_layer_t layer;
    int e0;
    int e1;
    int e2;
    int e3;
    c = '0;
    code = code_norm(code);
    if (!code_valid(code)) begin
      return c;
    end
    job = code_job(code);
    layer = net_layer(inverse, job, stage);
    e0 = entry_at(inverse, job, stage + 1, code_slot(code), 0);
    e1 = entry_at(inverse, job, stage + 1, code_slot(code), 1);
    e2 = entry_at(inverse, job, stage + 1, code_slot(code), 2);
    e3 = entry_at(inverse, job, stage + 1, code_slot(code), 3);
    c.pass0 = source_of(inverse, job, stage, int'(layer[e0].a), code_slot(code));
    c.pass1 = source_of(inverse, job, stage, int'(layer[e1].a), code_slot(code));
    c.pair = pair_entry(inverse, job, stage, code_slot(code), e2, e3);
    return c;
  endfunction

  function automatic c32_ctrl_t c32_entry(bit inverse, int stage, int code);
    c32_ctrl_t c;
    job_t job;
    net_layer_t layer;
    net_op_t op2;
    net_op_t op3;
    int e0;
    int e1;
    int e2;
    int e3;
    c = '0;
    code = code_norm(code);
    if (!code_valid(code)) begin
      return c;
    end
    job = code_job(code);
    layer = net_layer(inverse, job, stage);
    e0 = entry_at(inverse, job, stage + 1, code_slot(code), 0);
    e1 = entry_at(inverse, job, stage + 1, code_slot(code), 1);
    e2 = entry_at(inverse, job, stage + 1, code_slot(code), 2);
    e3 = entry_at(inverse, job, stage + 1, code_slot(code), 3);
    op2 = layer[e2];
    op3 = layer[e3];
    c.pass0 = source_of(inverse, job, stage, int'(layer[e0].a), code_slot(code));
    c.pass1 = source_of(inverse, job, stage, int'(layer[e1].a), code_slot(code));
    if (op2.kind == OP_ROT) begin
      // Both lanes are 2896 (x +- y): x is the entry with the positive weight in both
      int x;
      int y;
      x = (weight(op2, int'(op2.a)) > 0 && weight(op3, int'(op2.a)) > 0) ? int'(op2.a) : int'(op2.b);
      y = (x == int'(op2.a)) ? int'(op2.b) : int'(op2.a);
      c.rotate = 1'b1;
      c.x = source_of(inverse, job, stage, x, code_slot(code));
      c.y = source_of(inverse, job, stage, y, code_slot(code));
      c.sub2 = weight(op2, y) < 0;
      c.sub3 = weight(op3, y) < 0;
    end else begin
      c.x = source_of(inverse, job, stage, int'(op2.a), code_slot(code));
      c.y = source_of(inverse, job, stage, int'(op3.a), code_slot(code));
    end
    return c;
  endfunction

  // Identity scaling of the 2-unit stage: constant and rounding shift (0: 12, 1: 11, 2: 10)
  function automatic int identity_constant(input int n_log2);
    return (n_log2 == 2 || n_log2 == 4) ? SQRT2 : UNITY;
  endfunction

  function automatic int identity_shift(input int n_log2);
    return (n_log2 == 2) ? 0 : (n_log2 == 5) ? 2 : 1;
  endfunction

  // The 2-unit stage code of an identity line carries its length in the slot field
  function automatic rot2_ctrl_t rot2_entry(bit inverse, int stage, int code);
    rot2_ctrl_t c;
    job_t job;
    int s1;
    int s2;
    int s3;
    int s4;
    c = '0;
    job = code_job(code);
    if (job == JOB_ID) begin
      c.pair0 = scale_pair(direct(1, 0), direct(0, 0), identity_constant(code_slot(code) + 2));
      c.pair1 = scale_pair(direct(3, 0), direct(2, 0), identity_constant(code_slot(code) + 2));
      c.shift = 2'(identity_shift(code_slot(code) + 2));
      return c;
    end
    if (!code_valid(code)) begin
      return c;
    end
    if (job == JOB_A4) begin
      // lanes p, q, t, x: pair0 gives u0, v0 from (p, q), pair1 gives D = s3 x and E = s3 t
      s1 = SINPI[1];
      s2 = SINPI[2];
      s3 = SINPI[3];
      s4 = SINPI[4];
      c.adst4 = 1'b1;
      if (inverse) begin
        // u0 = s1 p + s2 q, v0 = s2 p - s4 q, with x = q and y = p
        c.pair0.x = direct(1, 0);
        c.pair0.y = direct(0, 0);
        c.pair0.k1 = booth(s2);
        c.pair0.k2 = booth(s1 - s2);
        c.pair0.k3 = booth(-s4 - s2);
      end else begin
        // u0 = s1 p + s2 q, v0 = s4 p - s1 q, with x = p and y = q
        c.pair0.x = direct(0, 0);
        c.pair0.y = direct(1, 0);
        c.pair0.k1 = booth(s1);
        c.pair0.k2 = booth(s2 - s1);
        c.pair0.k3 = booth(s4 + s1);
        c.pair0.p1_neg = 1'b1;
      end
      c.pair1 = scale_pair(direct(2, 0), direct(3, 0), s3);
      return c;
    end
    c.pair0 = pair_entry(inverse, job, stage, code_slot(code), entry_at(inverse, job, stage + 1, code_slot(code), 0),
                         entry_at(inverse, job, stage + 1, code_slot(code), 1));
    c.pair1 = pair_entry(inverse, job, stage, code_slot(code), entry_at(inverse, job, stage + 1, code_slot(code), 2),
                         entry_at(inverse, job, stage + 1, code_slot(code), 3));
    return c;
  endfunction

  // Tables per stage, indexed by code
  typedef add_ctrl_t [CODES-1:0] add_table_t;
  typedef rot_ctrl_t [CODES-1:0] rot_table_t;
  typedef rot2_ctrl_t [CODES-1:0] rot2_table_t;
  typedef c32_ctrl_t [CODES-1:0] c32_table_t;

  function automatic add_table_t add_table(bit inverse, int stage);
    add_table_t t;
    for (int code = 0; code < CODES; code++) begin
      t[code] = add_entry(inverse, stage, code);
    end
    return t;
  endfunction

  function automatic rot_table_t rot_table(bit inverse, int stage);
    rot_table_t t;
    for (int code = 0; code < CODES; code++) begin
      t[code] = rot_entry(inverse, stage, code);
    end
    return t;
  endfunction

  function automatic rot2_table_t rot2_table(bit inverse, int stage);
    rot2_table_t t;
    for (int code = 0; code < CODES; code++) begin
      t[code] = rot2_entry(inverse, stage, code);
    end
    return t;
  endfunction

  function automatic c32_table_t c32_table(bit inverse, int stage);
    c32_table_t t;
    for (int code = 0; code < CODES; code++) begin
      t[code] = c32_entry(inverse, stage, code);
    end
    return t;
  endfunction

  // Codes a stage can see: every job slot, and identity lines (slot field = n_log2 - 2)
  function automatic bit code_used(input int code);
    return code_valid(code) || code_job(code) == JOB_ID;
  endfunction

  // Line configurations: kind and length, and the job of every line slot
  function automatic int line_config(input kind_t kind, input int n_log2);
    return 4 * int'(kind) + n_log2 - 2;
  endfunction

  function automatic kind_t config_kind(input int config_index);
    return kind_t'(2'(config_index >> 2));
  endfunction

  function automatic int config_log2(input int config_index);
    return (config_index & 3) + 2;
  endfunction

  function automatic bit config_valid(input int config_index);
    return config_log2(config_index) < 5 || config_kind(config_index) == KIND_DCT
           || config_kind(config_index) == KIND_IDTX;
  endfunction

  function automatic job_t config_job(input int config_index, input int line_slot);
    kind_t kind;
    int n_log2;
    kind = config_kind(config_index);
    n_log2 = config_log2(config_index);
    if (kind == KIND_IDTX) begin
      return JOB_ID;
    end
    if (kind == KIND_DCT) begin
      case (n_log2)
        2: return JOB_D4;
        3: return JOB_D8;
        4: return JOB_D16;
        default: return (line_slot < 4) ? JOB_D16 : JOB_T16D;
      endcase
    end
    case (n_log2)
      2: return JOB_A4;
      3: return JOB_T8A;
      default: return JOB_T16A;
    endcase
  endfunction

  // Stage code of a line slot
  function automatic logic [4:0] slot_code(input int config_index, input int line_slot);
    job_t job;
    job = config_job(config_index, line_slot);
    if (job == JOB_ID) begin
      return {job, 2'(config_log2(config_index) - 2)};
    end
    return {job, 2'(line_slot & 3)};
  endfunction

  // Input stage: every B0 value is a signed sum of up to four input samples
  typedef struct packed {
    logic use_term;
    logic neg;
    logic [1:0] lane;
    logic [3:0] tap;
  } gather_term_t;

  typedef gather_term_t [3:0] gather_lane_t;
  typedef gather_lane_t [3:0] gather_ctrl_t;
  typedef gather_ctrl_t [LINE_CODES-1:0] gather_table_t;

  function automatic gather_term_t gather_term(input int index, input int sign, input int line_slot);
    gather_term_t t;
    t.use_term = 1'b1;
    t.neg = sign < 0;
    t.lane = 2'(index & 3);
    t.tap = 4'(INPUT_OFFSET + line_slot - (index >> 2));
    return t;
  endfunction

  // Forward 16- and 8-point ADST input order (sample index, sign) of FFT entry e
  function automatic int adst16_input(input int e);
    case (e)
      0: return 0;
      1: return -15;
      2: return -7;
      3: return 8;
      4: return -3;
      5: return 12;
      6: return 4;
      7: return -11;
      8: return -1;
      9: return 14;
      10: return 6;
      11: return -9;
      12: return 2;
      13: return -13;
      14: return -5;
      default: return 10;
    endcase
  endfunction

  function automatic int adst8_input(input int e);
    case (e)
      0: return 0;
      1: return -7;
      2: return -3;
      3: return 4;
      4: return -1;
      5: return 6;
      6: return 2;
      default: return -5;
    endcase
  endfunction

  function automatic gather_lane_t gather_entry(bit inverse, int config_index, int line_slot, int lane);
    gather_lane_t g;
    kind_t kind;
    int n_log2;
    int n;
    job_t job;
    int base;
    int e;
    g = '0;
    kind = config_kind(config_index);
    n_log2 = config_log2(config_index);
    n = 1 << n_log2;
    if (!config_valid(config_index) || line_slot >= n / 4) begin
      return g;
    end
    job = config_job(config_index, line_slot);
    if (job == JOB_ID) begin
      g[0] = gather_term(4 * line_slot + lane, 1, line_slot);
      return g;
    end
    if (job == JOB_A4) begin
      int flip;
      flip = (kind == KIND_FLIPADST && !inverse) ? 3 : 0;
      // forward: p = x0 + x3, q = x1 + x3, t = x0 + x1 - x3, x2
      // inverse: p = x0 + x2, q = x2 + x3, t = x0 - x2 + x3, x1
      case (lane)
        0: begin
          g[0] = gather_term((flip ^ 0), 1, 0);
          g[1] = gather_term(inverse ? (flip ^ 2) : (flip ^ 3), 1, 0);
        end
        1: begin
          g[0] = gather_term(inverse ? (flip ^ 2) : (flip ^ 1), 1, 0);
          g[1] = gather_term((flip ^ 3), 1, 0);
        end
        2: begin
          g[0] = gather_term((flip ^ 0), 1, 0);
          g[1] = gather_term(inverse ? (flip ^ 2) : (flip ^ 1), inverse ? -1 : 1, 0);
          g[2] = gather_term((flip ^ 3), inverse ? 1 : -1, 0);
        end
        default: begin
          g[0] = gather_term(inverse ? (flip ^ 1) : (flip ^ 2), 1, 0);
        end
      endcase
      return g;
    end
    base = (line_slot >= 4) ? 4 : 0;
    e = entry_at(inverse, job, 0, line_slot - base, lane);
    if (inverse) begin
      case (job)
        JOB_T16A, JOB_T8A: g[0] = gather_term(((e & 1) != 0) ? e - 1 : job_entries(job) - e - 1, 1, line_slot);
        JOB_T16D: g[0] = gather_term(brev(5, 16 + e), 1, line_slot);
        default: g[0] = gather_term(brev(n_log2, e), 1, line_slot);
      endcase
      return g;
    end
    case (job)
      JOB_T16A, JOB_T8A: begin
        int code;
        int index;
        code = (job == JOB_T16A) ? adst16_input(e) : adst8_input(e);
        index = (code < 0) ? -code : code;
        if (kind == KIND_FLIPADST) begin
          index = n - 1 - index;
        end
        g[0] = gather_term(index, (code < 0) ? -1 : 1, line_slot);
      end
      JOB_T16D: begin
        g[0] = gather_term(15 - e, 1, line_slot);
        g[1] = gather_term(16 + e, -1, line_slot);
      end
      JOB_D16: begin
        int a;
        int b;
        a = (e < 8) ? e : 15 - e;
        b = (e < 8) ? 15 - e : e;
        if (n_log2 == 4) begin
          g[0] = gather_term(a, 1, line_slot);
          g[1] = gather_term(b, (e < 8) ? 1 : -1, line_slot);
        end else begin
          g[0] = gather_term(a, 1, line_slot);
          g[1] = gather_term(31 - a, 1, line_slot);
          g[2] = gather_term(b, (e < 8) ? 1 : -1, line_slot);
          g[3] = gather_term(31 - b, (e < 8) ? 1 : -1, line_slot);
        end
      end
      default: g[0] = gather_term(e, 1, line_slot);
    endcase
    return g;
  endfunction

  // One-hot window selects: position 4 tap + lane
  typedef logic [4*INPUT_DEPTH-1:0] input_select_t;
  typedef input_select_t [3:0] gather_term_select_t;
  typedef gather_term_select_t [3:0] gather_select_t;

  function automatic gather_select_t gather_select(input gather_ctrl_t c);
    gather_select_t s;
    s = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int j = 0; j < 4; j++) begin
        if (c[lane][j].use_term) begin
          s[lane][j][4 * int'(c[lane][j].tap) + int'(c[lane][j].lane)] = 1'b1;
        end
      end
    end
    return s;
  endfunction

  function automatic gather_table_t gather_table(bit inverse);
    gather_table_t t;
    for (int code = 0; code < LINE_CODES; code++) begin
      for (int lane = 0; lane < 4; lane++) begin
        t[code][lane] = gather_entry(inverse, code >> 3, code & 7, lane);
      end
    end
    return t;
  endfunction

  // Output stage: every output sample picks a B7 value; the inverse adds the last Hadamard steps
  typedef struct packed {
    logic [1:0] lane;
    logic [3:0] tap;
  } window_source_t;

  typedef struct packed {
    window_source_t a;
    window_source_t b;
    window_source_t c;
    logic use_b;
    logic sub_b;
    logic use_c;
    logic sub_c;
    logic negate;
  } scatter_lane_t;

  typedef scatter_lane_t [3:0] scatter_ctrl_t;
  typedef scatter_ctrl_t [LINE_CODES-1:0] scatter_table_t;

  function automatic window_source_t window_source(bit inverse, job_t job, int e, int base, int beat);
    window_source_t s;
    place_t p;
    p = place(inverse, job, e, STAGES);
    s.lane = p.lane;
    s.tap = 4'(output_offset(inverse) + beat - base - int'(p.slot));
    return s;
  endfunction

  function automatic int dct16_output(input int k);
    return brev(4, k);
  endfunction

  function automatic int adst16_output(input int k);
    case (k)
      0: return 1;
      1: return 14;
      2: return 3;
      3: return 12;
      4: return 5;
      5: return 10;
      6: return 7;
      7: return 8;
      8: return 9;
      9: return 6;
      10: return 11;
      11: return 4;
      12: return 13;
      13: return 2;
      14: return 15;
      default: return 0;
    endcase
  endfunction

  function automatic int adst8_output(input int k);
    case (k)
      0: return 1;
      1: return 6;
      2: return 3;
      3: return 4;
      4: return 5;
      5: return 2;
      6: return 7;
      default: return 0;
    endcase
  endfunction

  // Inverse ADST output permutation: source entry of output i (negated for odd i)
  function automatic int adst_inverse_output(input int i, input int n_log2);
    int a;
    int b;
    int c;
    int d;
    a = bit_of(i, 3);
    b = bit_of(i, 2) ^ bit_of(i, 3);
    c = bit_of(i, 1) ^ bit_of(i, 2);
    d = bit_of(i, 0) ^ bit_of(i, 1);
    return ((d << 3) | (c << 2) | (b << 1) | a) >> (4 - n_log2);
  endfunction

  function automatic scatter_lane_t scatter_entry(bit inverse, int config_index, int beat, int lane);
    scatter_lane_t s;
    kind_t kind;
    int n_log2;
    int n;
    int o;
    job_t job;
    s = '0;
    kind = config_kind(config_index);
    n_log2 = config_log2(config_index);
    n = 1 << n_log2;
    if (!config_valid(config_index) || beat >= n / 4) begin
      return s;
    end
    o = 4 * beat + lane;
    job = config_job(config_index, 0);
    if (job == JOB_ID) begin
      s.a.lane = 2'(lane);
      s.a.tap = 4'(output_offset(inverse));
      return s;
    end
    if (job == JOB_A4) begin
      // forward lanes hold out0, out2, out1, out3; inverse lanes y0 .. y3
      int src;
      src = (inverse && kind == KIND_FLIPADST) ? 3 - o : o;
      s.a.lane = inverse ? 2'(src) : ((src == 1) ? 2'd2 : (src == 2) ? 2'd1 : 2'(src));
      s.a.tap = 4'(output_offset(inverse));
      return s;
    end
    if (!inverse) begin
      if (n_log2 == 5) begin
        if ((o & 1) != 0) begin
          s.a = window_source(inverse, JOB_T16D, brev(5, o) - 16, 4, beat);
        end else begin
          s.a = window_source(inverse, JOB_D16, dct16_output(o >> 1), 0, beat);
        end
        return s;
      end
      case (job)
        JOB_T16A: s.a = window_source(inverse, job, adst16_output(o), 0, beat);
        JOB_T8A: s.a = window_source(inverse, job, adst8_output(o), 0, beat);
        default: s.a = window_source(inverse, job, brev(n_log2, o), 0, beat);
      endcase
      return s;
    end
    case (job)
      JOB_T16A, JOB_T8A: begin
        int i;
        i = (kind == KIND_FLIPADST) ? n - 1 - o : o;
        s.a = window_source(inverse, job, adst_inverse_output(i, n_log2), 0, beat);
        s.negate = (i & 1) != 0;
      end
      JOB_D16: begin
        int i;
        i = (o < n / 2) ? o : n - 1 - o;
        // level 1: u[i] + u[15 - i] for i < 8, u[15 - i] - u[i] above
        if (i < 8) begin
          s.a = window_source(inverse, job, i, 0, beat);
          s.b = window_source(inverse, job, 15 - i, 0, beat);
          s.sub_b = (n_log2 == 4) && (o >= 8);
        end else begin
          s.a = window_source(inverse, job, 15 - i, 0, beat);
          s.b = window_source(inverse, job, i, 0, beat);
          s.sub_b = 1'b1;
        end
        s.use_b = 1'b1;
        if (n_log2 == 5) begin
          s.c = window_source(inverse, JOB_T16D, 15 - i, 4, beat);
          s.use_c = 1'b1;
          s.sub_c = o >= 16;
        end
      end
      default: s.a = window_source(inverse, job, o, 0, beat);
    endcase
    return s;
  endfunction

  localparam int OUTPUT_POSITIONS = 60;
  typedef logic [OUTPUT_POSITIONS-1:0] output_select_t;
  typedef output_select_t [2:0] scatter_lane_select_t;
  typedef scatter_lane_select_t [3:0] scatter_select_t;

  function automatic scatter_select_t scatter_select(input scatter_ctrl_t c);
    scatter_select_t s;
    s = '0;
    for (int lane = 0; lane < 4; lane++) begin
      s[lane][0][4 * int'(c[lane].a.tap) + int'(c[lane].a.lane)] = 1'b1;
      if (c[lane].use_b) begin
        s[lane][1][4 * int'(c[lane].b.tap) + int'(c[lane].b.lane)] = 1'b1;
      end
      if (c[lane].use_c) begin
        s[lane][2][4 * int'(c[lane].c.tap) + int'(c[lane].c.lane)] = 1'b1;
      end
    end
    return s;
  endfunction

  function automatic scatter_table_t scatter_table(bit inverse);
    scatter_table_t t;
    for (int code = 0; code < LINE_CODES; code++) begin
      for (int lane = 0; lane < 4; lane++) begin
        t[code][lane] = scatter_entry(inverse, code >> 3, code & 7, lane);
      end
    end
    return t;
  endfunction

  // Shifts of the passes, by width and height (log2)
  function automatic logic [2:0] forward_row_shift(input logic [2:0] w_log2, input logic [2:0] h_log2);
    case ({w_log2, h_log2})
      {3'd2, 3'd2}: return 3'd0;
      {3'd4, 3'd4}, {3'd3, 3'd4}, {3'd4, 3'd3}, {3'd3, 3'd5}, {3'd5, 3'd3}: return 3'd2;
      {3'd5, 3'd5}, {3'd4, 3'd5}, {3'd5, 3'd4}: return 3'd4;
      default: return 3'd1;
    endcase
  endfunction

  function automatic logic [1:0] inverse_row_shift(input logic [2:0] w_log2, input logic [2:0] h_log2);
    case ({w_log2, h_log2})
      {3'd2, 3'd2}, {3'd2, 3'd3}, {3'd3, 3'd2}: return 2'd0;
      {3'd4, 3'd4}, {3'd5, 3'd5}, {3'd3, 3'd5}, {3'd5, 3'd3}: return 2'd2;
      default: return 2'd1;
    endcase
  endfunction

  function automatic logic rectangular(input logic [2:0] n_log2, input logic [2:0] other_log2);
    return (n_log2 == other_log2 + 3'd1) || (other_log2 == n_log2 + 3'd1);
  endfunction

endpackage
