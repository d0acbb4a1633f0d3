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
