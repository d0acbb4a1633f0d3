// Types shared by the datapath units of the lane
package rdo_datapath_pkg;
  import rdo_pkg::*;

  // Types between the forward column pass and their decision
  localparam int ENTRIES = 8;
  localparam int ENTRY_W = 3;

  // Decoded candidate header
  typedef struct packed {
    logic [3:0] size;
    logic [2:0] w_log2;
    logic [2:0] h_log2;
    logic [15:0] mask;
    logic [3:0] row_kinds;
    logic [7:0] qindex;
    logic [15:0] lambda;
    logic [7:0] block;
    logic [7:0] candidate;
    logic size_error;
    logic empty_mask;
    logic bank;
  } header_t;

  // Line-pair job of the forward row pass
  typedef struct packed {
    logic [SEQ_W-1:0] seq;
    kind_t kind;
    logic [1:0] kind_slot;
    logic [3:0] pair;
    logic [2:0] w_log2;
    logic [2:0] h_log2;
    logic last;
  } row_job_t;

  // Rides with every line through an engine
  typedef struct packed {
    pass_t pass;
    logic last;
    logic [SEQ_W-1:0] seq;
    logic [3:0] tx_type;
    logic [1:0] kind_slot;
    logic [3:0] line;
    logic [ENTRY_W-1:0] entry;
  } line_meta_t;

  localparam int LINE_META_W = $bits(line_meta_t);

  // Rides with every beat through the quantizer
  typedef struct packed {
    logic last;
    logic [ENTRY_W-1:0] entry;
    logic [3:0] line;
    logic [2:0] beat;
  } quant_meta_t;

  localparam int QUANT_META_W = $bits(quant_meta_t);

  // Forward column pass of one type
  typedef struct packed {
    tag_t tag;
    kind_t kind;
    logic [1:0] kind_slot;
    logic [2:0] w_log2;
    logic [2:0] h_log2;
    logic [ENTRY_W-1:0] entry;
  } column_pass_t;

  // Inverse row or column pass of one type
  typedef struct packed {
    pass_t pass;
    tag_t tag;
    kind_t kind;
    logic [2:0] w_log2;
    logic [2:0] h_log2;
    logic [2:0] region;
    logic [ENTRY_W-1:0] entry;
  } inverse_pass_t;

  // Result of a candidate for md_ and coef_
  typedef struct packed {
    logic [7:0] block;
    logic [7:0] candidate;
    logic [3:0] size;
    logic [3:0] tx_type;
    logic [31:0] cost;
    logic no_winner;
    logic error;
  } result_t;

  // Read latency of a tile from a two-port buffer: the buffer's request
  // register, the wrapper's three cycles and the buffer's output register
  localparam int BUFFER_READ_LATENCY = SRAM_READ_LATENCY + 2;

  // Last-tile bypass. A result unit holds columns 0 and 1 of the first tile
  // of a row pass's last pair, loaded with its own data register, and the
  // feed puts them into the engine input register in place of the buffer's
  // data, so a beat can take that tile BYPASS_DELAY cycles after it leaves
  // the engine. Only 32x32 blocks use it, the one size whose column release
  // waits for the last pair in both engines, and only with one line unit,
  // for which the beats that need the held tile are derived.
  localparam int BYPASS_DELAY = 2;

  function automatic logic tile_bypass(input logic [2:0] w_log2, input logic [2:0] h_log2);
    return LINE_UNITS == 1 && w_log2 == 3'd5 && h_log2 == 3'd5;
  endfunction

  // Samples of a held tile: columns 0 and 1 of both rows (row tile k = 4r + c)
  function automatic logic [4*SAMPLE_W-1:0] held_samples(input logic [8*SAMPLE_W-1:0] tile);
    return {tile[5*SAMPLE_W +: SAMPLE_W], tile[4*SAMPLE_W +: SAMPLE_W],
            tile[1*SAMPLE_W +: SAMPLE_W], tile[0 +: SAMPLE_W]};
  endfunction

  // A column tile of column pair 0 (k = 4c + r) with rows 2 and 3 taken from
  // a held tile of the pair below
  function automatic logic [8*SAMPLE_W-1:0] patch_column(input logic [8*SAMPLE_W-1:0] tile,
                                                          input logic [4*SAMPLE_W-1:0] held);
    logic [8*SAMPLE_W-1:0] patched;
    patched = tile;
    patched[2*SAMPLE_W +: SAMPLE_W] = held[0 +: SAMPLE_W];
    patched[3*SAMPLE_W +: SAMPLE_W] = held[2*SAMPLE_W +: SAMPLE_W];
    patched[6*SAMPLE_W +: SAMPLE_W] = held[1*SAMPLE_W +: SAMPLE_W];
    patched[7*SAMPLE_W +: SAMPLE_W] = held[3*SAMPLE_W +: SAMPLE_W];
    return patched;
  endfunction

  // Granules of 256 samples that a block takes in a transpose buffer or the
  // coefficient buffer: 0 for one, 1 for two, 2 for four
  function automatic logic [1:0] granule_class(input logic [2:0] w_log2, input logic [2:0] h_log2);
    logic [3:0] area_log2;
    area_log2 = 4'(w_log2) + 4'(h_log2);
    if (area_log2 >= 4'd10) begin
      return 2'd2;
    end else if (area_log2 == 4'd9) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

endpackage
