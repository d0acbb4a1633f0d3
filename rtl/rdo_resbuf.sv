// Residual buffer: two halves of two banks. A 64-bit word holds a 2x2 patch,
// and the patches of a half alternate between its banks in a checkerboard, so
// a row tile (written by the input) and a column tile (read for the SSE) each
// take one word from both banks. A 32x32 block may use the transposed word map,
// in which the input writes exactly the words that the SSE read under the
// raster map, in the same order.
module rdo_resbuf
  import rdo_pkg::*;
  import rdo_datapath_pkg::*;
(
  input  logic clk,
  input  logic rst,
  output logic clock_enable,

  // Row tile from the input
  input  logic write,
  input  logic write_half,
  input  logic write_map,
  input  logic [3:0] write_pair,
  input  logic [2:0] write_quad,
  input  logic [2:0] write_w_log2,
  input  logic [127:0] write_data,

  // Column tile for the SSE, BUFFER_READ_LATENCY cycles later
  input  logic read,
  input  logic read_half,
  input  logic read_map,
  input  logic [3:0] read_column,
  input  logic [2:0] read_quad,
  input  logic [2:0] read_w_log2,
  output logic [127:0] read_data,

  input  logic bist_mode,
  input  bist_op_t bist_op,
  output logic [3:0] bist_fail,
  input  logic lane_clk,
  input  logic clock_open,
  input  logic test_enable
);

  // Write: patch 0 (left pair of columns) lies in the bank of the row pair's parity
  logic [6:0] write_addr0;
  logic [6:0] write_addr1;

  assign write_addr0 = write_map ? {write_quad, 1'b0, write_pair[3:1]} : 7'((8'(write_pair) << (write_w_log2 - 3'd2)) | 8'(write_quad));
  assign write_addr1 = write_map ? {write_quad, 1'b1, write_pair[3:1]} : write_addr0;

  // Read: patch 0 (upper pair of rows) lies in the bank of the column's parity
  logic [6:0] read_addr0;
  logic [6:0] read_addr1;

  assign read_addr0 = read_map ? {read_column, read_quad} : 7'((8'(read_quad) << (read_w_log2 - 3'd1)) | 8'(read_column[3:1]));
  assign read_addr1 = read_map ? read_addr0 : 7'(8'(read_addr0) | (8'd1 << (read_w_log2 - 3'd2)));

  // Request registers: the addresses are computed a cycle ahead of the collars
  logic request_write;
  logic request_write_half;
  logic request_write_parity;
  logic [6:0] request_write_addr0;
  logic [6:0] request_write_addr1;
  logic [63:0] request_patch0;
  logic [63:0] request_patch1;
  logic request_read;
  logic request_read_half;
  logic request_read_parity;
  logic [6:0] request_read_addr0;
  logic [6:0] request_read_addr1;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_write <= 1'b0;
      request_read <= 1'b0;
    end else begin
      request_write <= write;
      request_read <= read;
    end
  end

  always_ff @(posedge clk) begin
    request_write_half <= write_half;
    request_write_parity <= write_pair[0];
    request_write_addr0 <= write_addr0;
    request_write_addr1 <= write_addr1;
    request_patch0 <= {write_data[95:80], write_data[79:64], write_data[31:16], write_data[15:0]};
    request_patch1 <= {write_data[127:112], write_data[111:96], write_data[63:48], write_data[47:32]};
    request_read_half <= read_half;
    request_read_parity <= read_column[0];
    request_read_addr0 <= read_addr0;
    request_read_addr1 <= read_addr1;
  end

  // Banks: half b[1], checkerboard parity b[0]
  logic [3:0] we;
  logic [3:0][6:0] waddr;
  logic [3:0][63:0] wdata;
  logic [3:0] re;
  logic [3:0][6:0] raddr;
  logic [3:0][63:0] rdata;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic half;
      logic parity;
      half = b[1];
      parity = b[0];
      we[b] = request_write && request_write_half == half;
      waddr[b] = parity == request_write_parity ? request_write_addr0 : request_write_addr1;
      wdata[b] = parity == request_write_parity ? request_patch0 : request_patch1;
      re[b] = request_read && request_read_half == half;
      raddr[b] = parity == request_read_parity ? request_read_addr0 : request_read_addr1;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_bank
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

  // Bank order of the words in flight
  logic [SRAM_READ_LATENCY-1:0] pending;
  logic [SRAM_READ_LATENCY-1:0] pending_half;
  logic [SRAM_READ_LATENCY-1:0] pending_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      pending <= {pending[SRAM_READ_LATENCY-2:0], request_read};
    end
  end

  always_ff @(posedge clk) begin
    pending_half <= {pending_half[SRAM_READ_LATENCY-2:0], request_read_half};
    pending_parity <= {pending_parity[SRAM_READ_LATENCY-2:0], request_read_parity};
  end

  // Column tile, k = 0..3 rows of the left column and k = 4..7 of the right,
  // registered because the captured words come late in their cycle
  logic [63:0] word0;
  logic [63:0] word1;
  logic [1:0] base;

  assign base = {pending_half[SRAM_READ_LATENCY-1], 1'b0};
  assign word0 = rdata[base | 2'(pending_parity[SRAM_READ_LATENCY-1])];
  assign word1 = rdata[base | 2'(!pending_parity[SRAM_READ_LATENCY-1])];

  always_ff @(posedge clk) begin
    read_data <= {word1[63:48], word1[31:16], word0[63:48], word0[31:16],
                  word1[47:32], word1[15:0], word0[47:32], word0[15:0]};
  end

  assign clock_enable = write || read || request_write || request_read || (|pending) || bist_mode;

endmodule
