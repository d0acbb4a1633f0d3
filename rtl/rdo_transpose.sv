// Transpose buffer: eight banks of 64 words of four 16-bit lanes, one sample
// per lane under a write mask. Sample (r, c) lies in bank {r[0], c[1]^r[1], c[0]}
// at index (r/2)*(W/4) + c/4 of its region (lane = index[1:0], word = index/4),
// so every aligned 2x4 row tile and 4x2 column tile falls on eight different
// banks. WRITE_COLUMNS = 1 writes column tiles and reads row tiles (forward
// transpose), WRITE_COLUMNS = 0 the other way round (inverse transpose).
// Regions are granules of 256 samples, eight words per bank.
module rdo_transpose
  import rdo_pkg::*;
  import rdo_datapath_pkg::*;
#(
  parameter bit WRITE_COLUMNS = 1'b1
) (
  input  logic clk,
  input  logic rst,
  output logic clock_enable,

  input  logic write,
  input  logic [2:0] write_region,
  input  tag_t write_tag,
  input  logic [3:0] write_line,
  input  logic [2:0] write_quad,
  input  logic [2:0] write_w_log2,
  input  logic [127:0] write_data,

  // Tile BUFFER_READ_LATENCY cycles after the request
  input  logic read,
  input  logic [2:0] read_region,
  input  tag_t read_tag,
  input  logic [3:0] read_line,
  input  logic [2:0] read_quad,
  input  logic [2:0] read_w_log2,
  input  logic read_bypass,
  output logic [127:0] read_data,

  input  logic bist_mode,
  input  bist_op_t bist_op,
  output logic [7:0] bist_fail,
  input  logic lane_clk,
  input  logic clock_open,
  input  logic test_enable
);

  // Index of a sample from its row pair and column quad
  function automatic logic [6:0] sample_index(input logic [3:0] row_pair, input logic [2:0] quad,
                                               input logic [2:0] w_log2);
    return 7'((8'(row_pair) << (w_log2 - 3'd2)) | 8'(quad));
  endfunction

  function automatic logic [5:0] word_of(input logic [2:0] region, input logic [4:0] word);
    return {region, 3'b000} | 6'(word);
  endfunction

  function automatic logic [3:0] lane_mask(input logic [1:0] lane);
    return 4'b0001 << lane;
  endfunction

  // Row tile access (line = row pair, quad = column quad): one index for all banks.
  // Column tile access (line = column pair, quad = row quad): two indices, the
  // upper one for banks whose bit 1 differs from the column pair's parity.
  logic [6:0] write_index_low;
  logic [6:0] write_index_high;
  logic [6:0] read_index_low;
  logic [6:0] read_index_high;

  if (WRITE_COLUMNS) begin : g_column_write
    assign write_index_low = sample_index({write_quad, 1'b0}, 3'(write_line[3:1]), write_w_log2);
    assign write_index_high = sample_index({write_quad, 1'b1}, 3'(write_line[3:1]), write_w_log2);
    assign read_index_low = sample_index(read_line, read_quad, read_w_log2);
    assign read_index_high = read_index_low;
  end else begin : g_row_write
    assign write_index_low = sample_index(write_line, write_quad, write_w_log2);
    assign write_index_high = write_index_low;
    assign read_index_low = sample_index({read_quad, 1'b0}, 3'(read_line[3:1]), read_w_log2);
    assign read_index_high = sample_index({read_quad, 1'b1}, 3'(read_line[3:1]), read_w_log2);
  end

  // Request registers. Each bank's sample and the index of each half of the
  // banks (bit 1 of the bank number) are chosen a cycle ahead of the collars,
  // so only the lane decode lies between these registers and the collars.
  logic request_write;
  logic [2:0] request_write_region;
  logic [1:0][6:0] request_write_index;
  logic [7:0][15:0] request_write_sample;
  logic request_read;
  logic request_read_upper;
  logic [2:0] request_read_region;
  logic request_read_parity;
  logic [1:0][6:0] request_read_index;
  logic [1:0] request_read_lane_low;
  logic [1:0] request_read_lane_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_write <= 1'b0;
      request_read <= 1'b0;
    end else begin
      request_write <= write;
      request_read <= read;
    end
  end

  // A bypassed column read takes rows 2 and 3 of its tile from the feed's
  // held tile, so the banks of the upper index are not read. At release that
  // row pair is still being written, and a read and a write of one word in
  // one cycle are undefined for the macro.
  always_ff @(posedge clk) begin
    if (rst) begin
      request_read_upper <= 1'b1;
    end else begin
      request_read_upper <= !read_bypass;
    end
  end

  always_ff @(posedge clk) begin
    request_write_region <= write_region;
    request_read_region <= read_region;
    request_read_parity <= read_line[0];
    request_read_lane_low <= read_index_low[1:0];
    request_read_lane_high <= read_index_high[1:0];
    for (int half = 0; half < 2; half++) begin
      logic upper;
      upper = WRITE_COLUMNS ? (1'(half) ^ write_line[0]) : 1'b0;
      request_write_index[half] <= upper ? write_index_high : write_index_low;
      upper = WRITE_COLUMNS ? 1'b0 : (1'(half) ^ read_line[0]);
      request_read_index[half] <= upper ? read_index_high : read_index_low;
    end
    for (int b = 0; b < 8; b++) begin
      logic [2:0] bank;
      logic [2:0] k;
      bank = 3'(b);
      if (WRITE_COLUMNS) begin
        k = {bank[0], bank[1] ^ write_line[0], bank[2]};
      end else begin
        k = {bank[2], bank[1] ^ write_line[0], bank[0]};
      end
      request_write_sample[b] <= write_data[16*k +: 16];
    end
  end

  // Banks
  logic [7:0] we;
  logic [7:0][5:0] waddr;
  logic [7:0][15:0] wdata;
  logic [7:0][3:0] wmask;
  logic [7:0] re;
  logic [7:0][5:0] raddr;
  logic [7:0][63:0] rdata;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [6:0] index;
      index = request_write_index[(b / 2) % 2];
      we[b] = request_write;
      waddr[b] = word_of(request_write_region, index[6:2]);
      wdata[b] = request_write_sample[b];
      wmask[b] = lane_mask(index[1:0]);
      index = request_read_index[(b / 2) % 2];
      re[b] = request_read && (request_read_upper || 1'((b / 2) % 2) == request_read_parity);
      raddr[b] = word_of(request_read_region, index[6:2]);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_bank
    rdo_sram_2p_64x64 u_sram (
      .clk(clk),
      .rst(rst),
      .we(we[i]),
      .waddr(waddr[i]),
      .wdata(wdata[i]),
      .wmask(wmask[i]),
      .re(re[i]),
      .raddr(raddr[i]),
      .rdata(rdata[i]),
      .bist_mode(bist_mode),
      .bist_op(bist_op),
      .bist_fail(bist_fail[i]),
      .lane_clk(lane_clk),
      .clock_open(clock_open),
      .test_enable(test_enable)
    );
  end

  // Lane and bank order of the words in flight
  logic [SRAM_READ_LATENCY-1:0] pending;
  logic [SRAM_READ_LATENCY-1:0] pending_parity;
  logic [1:0] pending_lane_low [SRAM_READ_LATENCY];
  logic [1:0] pending_lane_high [SRAM_READ_LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      pending <= {pending[SRAM_READ_LATENCY-2:0], request_read};
    end
  end

  always_ff @(posedge clk) begin
    pending_parity <= {pending_parity[SRAM_READ_LATENCY-2:0], request_read_parity};
    pending_lane_low[0] <= request_read_lane_low;
    pending_lane_high[0] <= request_read_lane_high;
    for (int d = 1; d < SRAM_READ_LATENCY; d++) begin
      pending_lane_low[d] <= pending_lane_low[d-1];
      pending_lane_high[d] <= pending_lane_high[d-1];
    end
  end

  // Lane select: the captured words come late in their cycle, so the
  // multiplexer feeds a register
  logic parity;
  logic [1:0] lane_low;
  logic [1:0] lane_high;
  logic [127:0] tile;

  assign parity = pending_parity[SRAM_READ_LATENCY-1];
  assign lane_low = pending_lane_low[SRAM_READ_LATENCY-1];
  assign lane_high = pending_lane_high[SRAM_READ_LATENCY-1];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [2:0] position;
      logic [2:0] bank;
      logic upper;
      logic [1:0] lane;
      position = 3'(k);
      if (WRITE_COLUMNS) begin
        // row tile, k = 4a + i
        bank = {position[2], position[1] ^ parity, position[0]};
        upper = 1'b0;
      end else begin
        // column tile, k = 4j + i
        bank = {position[0], parity ^ position[1], position[2]};
        upper = position[1];
      end
      lane = upper ? lane_high : lane_low;
      tile[16*k +: 16] = rdata[bank][16*lane +: 16];
    end
  end

  always_ff @(posedge clk) begin
    read_data <= tile;
  end

  assign clock_enable = write || read || request_write || request_read || (|pending) || bist_mode;

  // Checks. A pass reads tiles that the pass before it wrote in the other
  // orientation, and the inverse column pass starts before its rows are all
  // written. Each read must find both lines of its tile written, at least a
  // cycle before, by the pass of its own tag. A pass writes its lines in
  // order from tile 0, so the last write into each region stands for all
  // before it. A tag comes back after four candidates, and its pass then
  // starts again at tile 0. The flops feed the checks alone, so synthesis
  // removes them.
  logic checks_armed = 1'b0;
  logic [7:0] mark_valid;
  tag_t [7:0] mark_tag;
  logic [7:0][6:0] mark_tile;
  logic [6:0] write_tile;
  logic [6:0] need_tile;

  assign write_tile = {write_line, write_quad};
  assign need_tile = {read_quad, !read_bypass, read_line[3:1]};

  always @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_valid <= '0;
      mark_tag <= '0;
      mark_tile <= '0;
    end else if (write) begin
      mark_valid[write_region] <= 1'b1;
      mark_tag[write_region] <= write_tag;
      mark_tile[write_region] <= write_tile;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed || bist_mode)
                   read |-> mark_valid[read_region] && mark_tag[read_region] == read_tag && mark_tile[read_region] >= need_tile)
    else $error("transpose: read of a tile not yet written");
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed || bist_mode)
                   write && mark_valid[write_region] && mark_tag[write_region] == write_tag && write_tile != '0 |-> write_tile > mark_tile[write_region])
    else $error("transpose: tiles written out of order");

endmodule
