// Row-result store: the forward row results of every row kind of two blocks.
// Each half has two parity groups of two banks in depth, a word holds a 2x2
// patch, and patches alternate between the groups in a checkerboard, so a row
// tile from the engine and a column tile for the column pass each take one word
// from both groups. The kinds of a block follow each other in a group.
module rdo_rowstore
  import rdo_pkg::*;
  import rdo_datapath_pkg::*;
(
  input  logic clk,
  input  logic rst,
  output logic clock_enable,

  // Row tile of the forward row pass
  input  logic write,
  input  logic write_half,
  input  logic [SEQ_W-1:0] write_seq,
  input  logic [1:0] write_kind_slot,
  input  logic [3:0] write_pair,
  input  logic [2:0] write_quad,
  input  logic [2:0] write_w_log2,
  input  logic [2:0] write_h_log2,
  input  logic [127:0] write_data,

  // Column tile for the forward column pass, BUFFER_READ_LATENCY cycles later
  input  logic read,
  input  logic read_half,
  input  logic [SEQ_W-1:0] read_seq,
  input  logic [1:0] read_kind_slot,
  input  logic [3:0] read_column,
  input  logic [2:0] read_quad,
  input  logic [2:0] read_w_log2,
  input  logic [2:0] read_h_log2,
  input  logic read_bypass,
  output logic [127:0] read_data,

  input  logic bist_mode,
  input  bist_op_t bist_op,
  output logic [7:0] bist_fail,
  input  logic lane_clk,
  input  logic clock_open,
  input  logic test_enable
);

  // Write: both patches at one group address, patch 0 in the row pair's parity
  logic [7:0] write_addr;

  assign write_addr = (8'(write_kind_slot) << (write_w_log2 + write_h_log2 - 3'd3))
                    | (8'(write_pair) << (write_w_log2 - 3'd2)) | 8'(write_quad);

  // Read: patch 0 (upper row pair) in the column's parity
  logic [7:0] read_base;
  logic [7:0] read_addr0;
  logic [7:0] read_addr1;

  assign read_base = (8'(read_kind_slot) << (read_w_log2 + read_h_log2 - 3'd3)) | 8'(read_column[3:1]);
  assign read_addr0 = read_base | (8'({read_quad, 1'b0}) << (read_w_log2 - 3'd2));
  assign read_addr1 = read_base | (8'({read_quad, 1'b1}) << (read_w_log2 - 3'd2));

  // Request registers: the enables of every bank are decoded a cycle ahead of
  // the collars. Each bank picks its patch and read address from the two
  // registered ones by the bank numbers held here. A bypassed read takes its
  // lower patch from the feed's held tile and does not read its bank, since
  // that patch may not be written yet.
  logic [7:0] we;
  logic request_write_parity;
  logic [6:0] request_write_addr;
  logic [63:0] request_patch0;
  logic [63:0] request_patch1;
  logic [7:0] re;
  logic [6:0] request_read_addr0;
  logic [6:0] request_read_addr1;
  logic [7:0][6:0] raddr;
  logic [7:0][63:0] wdata;
  logic [7:0][6:0] waddr;
  logic [7:0][63:0] rdata;
  logic request_read;
  logic [2:0] request_read_bank0;
  logic [2:0] request_read_bank1;

  always_ff @(posedge clk) begin
    if (rst) begin
      we <= '0;
      re <= '0;
      request_read <= 1'b0;
    end else begin
      request_read <= read;
      for (int b = 0; b < 8; b++) begin
        we[b] <= write && (3'(b) == {write_half, write_pair[0], write_addr[7]}
                           || 3'(b) == {write_half, !write_pair[0], write_addr[7]});
        re[b] <= read && (3'(b) == {read_half, read_column[0], read_addr0[7]}
                          || (3'(b) == {read_half, !read_column[0], read_addr1[7]} && !read_bypass));
      end
    end
  end

  always_ff @(posedge clk) begin
    request_write_parity <= write_pair[0];
    request_write_addr <= write_addr[6:0];
    request_patch0 <= {write_data[95:80], write_data[79:64], write_data[31:16], write_data[15:0]};
    request_patch1 <= {write_data[127:112], write_data[111:96], write_data[63:48], write_data[47:32]};
    request_read_bank0 <= {read_half, read_column[0], read_addr0[7]};
    request_read_bank1 <= {read_half, !read_column[0], read_addr1[7]};
    request_read_addr0 <= read_addr0[6:0];
    request_read_addr1 <= read_addr1[6:0];
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      waddr[b] = request_write_addr;
      wdata[b] = 1'((b / 2) % 2) != request_write_parity ? request_patch1 : request_patch0;
      raddr[b] = 3'(b) == request_read_bank0 ? request_read_addr0 : request_read_addr1;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_bank
    rdo_sram_2p_128x64 u_sram (
      .clk(clk),
      .rst(rst),
      .we(we[i]),
      .waddr(waddr[i]),
      .wdata(wdata[i]),
      .wmask('1),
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

  // Banks of the words in flight
  logic [SRAM_READ_LATENCY-1:0] pending;
  logic [2:0] pending_bank0 [SRAM_READ_LATENCY];
  logic [2:0] pending_bank1 [SRAM_READ_LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      pending <= {pending[SRAM_READ_LATENCY-2:0], request_read};
    end
  end

  always_ff @(posedge clk) begin
    pending_bank0[0] <= request_read_bank0;
    pending_bank1[0] <= request_read_bank1;
    for (int d = 1; d < SRAM_READ_LATENCY; d++) begin
      pending_bank0[d] <= pending_bank0[d-1];
      pending_bank1[d] <= pending_bank1[d-1];
    end
  end

  // Column tile, k = 0..3 rows of the left column and k = 4..7 of the right,
  // registered because the captured words come late in their cycle
  logic [63:0] word0;
  logic [63:0] word1;

  assign word0 = rdata[pending_bank0[SRAM_READ_LATENCY-1]];
  assign word1 = rdata[pending_bank1[SRAM_READ_LATENCY-1]];

  always_ff @(posedge clk) begin
    read_data <= {word1[63:48], word1[31:16], word0[63:48], word0[31:16],
                  word1[47:32], word1[15:0], word0[47:32], word0[15:0]};
  end

  assign clock_enable = write || read || (|we) || request_read || (|pending) || bist_mode;

  // Checks. Column passes start before their rows are all written, so every
  // read must find both row pairs of its tile written by its own candidate,
  // at least a cycle before. A candidate writes its rows in order of pair,
  // kind and quad, so the last write of each half stands for all before it.
  // The flops feed the checks alone, so synthesis removes them.
  logic checks_armed = 1'b0;
  logic [1:0] mark_valid;
  logic [1:0][SEQ_W-1:0] mark_seq;
  logic [1:0][8:0] mark_tile;
  logic [8:0] write_tile;
  logic [8:0] need_tile;

  assign write_tile = {write_pair, write_kind_slot, write_quad};
  assign need_tile = {read_quad, !read_bypass, read_kind_slot, read_column[3:1]};

  always @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_valid <= '0;
      mark_seq <= '0;
      mark_tile <= '0;
    end else if (write) begin
      mark_valid[write_half] <= 1'b1;
      mark_seq[write_half] <= write_seq;
      mark_tile[write_half] <= write_tile;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed || bist_mode)
                   read |-> mark_valid[read_half] && mark_seq[read_half] == read_seq && mark_tile[read_half] >= need_tile)
    else $error("row-result store: column read of a tile not yet written");
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed || bist_mode)
                   write && mark_valid[write_half] && mark_seq[write_half] == write_seq && write_tile != '0 |-> write_tile > mark_tile[write_half])
    else $error("row-result store: row tiles written out of order");

endmodule
