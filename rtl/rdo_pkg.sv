// Shared sizes, codes and field positions of the lane
package rdo_pkg;

  // Sizing parameter
  localparam int COLUMNS = 4;
  localparam int LINE_UNITS = COLUMNS / 4;

  // A datapath beat is a 2x4 or 4x2 tile, two lines of four samples, whatever COLUMNS is
  localparam int TILE_SAMPLES = 8;

  // Sample widths
  localparam int SAMPLE_W = 16;
  localparam int ENGINE_OUT_W = 18;
  localparam int LEVEL_W = 16;

  // Candidate sequence number and abort tag
  localparam int SEQ_W = 2;

  typedef struct packed {
    logic [SEQ_W-1:0] seq;
    logic [3:0] tx_type;
  } tag_t;

  // One-dimensional transform kinds
  typedef enum logic [1:0] {
    KIND_DCT = 2'd0,
    KIND_ADST = 2'd1,
    KIND_FLIPADST = 2'd2,
    KIND_IDTX = 2'd3
  } kind_t;

  typedef enum logic {
    PASS_ROW = 1'b0,
    PASS_COLUMN = 1'b1
  } pass_t;

  // Configuration that travels with every line through an engine. With one
  // line unit a tile beat is sent twice, and segment names the line of the
  // pair that the engine takes from it (0 at two line units).
  typedef struct packed {
    logic [2:0] n_log2;
    kind_t kind;
    pass_t pass;
    logic [2:0] other_log2;
    tag_t tag;
    logic segment;
  } line_cfg_t;

  // Header beat fields
  localparam int HDR_SIZE_LSB = 0;
  localparam int HDR_MASK_LSB = 4;
  localparam int HDR_QINDEX_LSB = 20;
  localparam int HDR_LAMBDA_LSB = 28;
  localparam int HDR_BLOCK_LSB = 44;
  localparam int HDR_CANDIDATE_LSB = 52;

  // Output header beat fields
  localparam int OUT_BLOCK_LSB = 0;
  localparam int OUT_CANDIDATE_LSB = 8;
  localparam int OUT_SIZE_LSB = 16;
  localparam int OUT_TYPE_LSB = 20;
  localparam int OUT_NONZERO_LSB = 24;
  localparam int OUT_NO_WINNER_BIT = 35;
  localparam int OUT_ERROR_BIT = 36;

  // Size codes: width and height as log2
  localparam int SIZE_CODES = 14;

  function automatic logic [2:0] size_w_log2(input logic [3:0] code);
    case (code)
      4'd0: return 3'd2;
      4'd1: return 3'd3;
      4'd2: return 3'd4;
      4'd3: return 3'd5;
      4'd4: return 3'd2;
      4'd5: return 3'd3;
      4'd6: return 3'd3;
      4'd7: return 3'd4;
      4'd8: return 3'd4;
      4'd9: return 3'd5;
      4'd10: return 3'd2;
      4'd11: return 3'd4;
      4'd12: return 3'd3;
      4'd13: return 3'd5;
      default: return 3'd2;
    endcase
  endfunction

  function automatic logic [2:0] size_h_log2(input logic [3:0] code);
    case (code)
      4'd0: return 3'd2;
      4'd1: return 3'd3;
      4'd2: return 3'd4;
      4'd3: return 3'd5;
      4'd4: return 3'd3;
      4'd5: return 3'd2;
      4'd6: return 3'd4;
      4'd7: return 3'd3;
      4'd8: return 3'd5;
      4'd9: return 3'd4;
      4'd10: return 3'd4;
      4'd11: return 3'd2;
      4'd12: return 3'd5;
      4'd13: return 3'd3;
      default: return 3'd2;
    endcase
  endfunction

  // Column (vertical) kind of an AV1 transform type
  function automatic kind_t type_column_kind(input logic [3:0] tx_type);
    case (tx_type)
      4'd0: return KIND_DCT;
      4'd1: return KIND_ADST;
      4'd2: return KIND_DCT;
      4'd3: return KIND_ADST;
      4'd4: return KIND_FLIPADST;
      4'd5: return KIND_DCT;
      4'd6: return KIND_FLIPADST;
      4'd7: return KIND_ADST;
      4'd8: return KIND_FLIPADST;
      4'd9: return KIND_IDTX;
      4'd10: return KIND_DCT;
      4'd11: return KIND_IDTX;
      4'd12: return KIND_ADST;
      4'd13: return KIND_IDTX;
      4'd14: return KIND_FLIPADST;
      default: return KIND_IDTX;
    endcase
  endfunction

  // Row (horizontal) kind of an AV1 transform type
  function automatic kind_t type_row_kind(input logic [3:0] tx_type);
    case (tx_type)
      4'd0: return KIND_DCT;
      4'd1: return KIND_DCT;
      4'd2: return KIND_ADST;
      4'd3: return KIND_ADST;
      4'd4: return KIND_DCT;
      4'd5: return KIND_FLIPADST;
      4'd6: return KIND_FLIPADST;
      4'd7: return KIND_FLIPADST;
      4'd8: return KIND_ADST;
      4'd9: return KIND_IDTX;
      4'd10: return KIND_IDTX;
      4'd11: return KIND_DCT;
      4'd12: return KIND_IDTX;
      4'd13: return KIND_ADST;
      4'd14: return KIND_IDTX;
      default: return KIND_FLIPADST;
    endcase
  endfunction

  // Memory BIST operation, broadcast to every collar. A collar of a 64-word
  // macro takes only addresses below 64 and stays idle for the others.
  // expected is the bit that every captured bit must equal in this cycle, so it
  // trails the read that produced the word by the collar's three stages.
  typedef struct packed {
    logic write;
    logic read;
    logic data;
    logic [6:0] addr;
    logic expected;
  } bist_op_t;

  // An SRAM read: re at a wrapper in cycle n, request flop in n+1, macro
  // output in n+2, rdata from the capture flops in n+3
  localparam int SRAM_READ_LATENCY = 3;

  // Cost tables after reset, entry k in bits [8k+7:8k]
  localparam logic [15:0][7:0] DEFAULT_LEVEL_COST = {
    8'd255, 8'd248, 8'd232, 8'd216, 8'd200, 8'd184, 8'd168, 8'd152,
    8'd136, 8'd120, 8'd104, 8'd88, 8'd72, 8'd56, 8'd40, 8'd2
  };
  localparam logic [15:0][7:0] DEFAULT_TYPE_COST = {
    8'd60, 8'd56, 8'd52, 8'd48, 8'd44, 8'd40, 8'd36, 8'd32,
    8'd28, 8'd24, 8'd20, 8'd16, 8'd12, 8'd8, 8'd4, 8'd0
  };

  localparam int MACROS = 36;

endpackage
