// Collar of a two-port macro: request flops, capture flops and BIST compare.
// Every macro input comes straight from a request flop, and the BIST
// multiplexer sits in front of those flops. Read data lands in the capture
// flops with nothing in between, and the comparator reads the capture flops.
// The write mask is one flop per 16-bit lane. With DATA_W = 16 one sample
// flop drives all four lanes of the data pins, and the mask picks the lane.
module rdo_collar_2p #(
  parameter int ADDR_W = 7,
  parameter int DATA_W = 64
) (
  input  logic clk,
  input  logic rst,

  // Functional side
  input  logic we,
  input  logic [ADDR_W-1:0] waddr,
  input  logic [DATA_W-1:0] wdata,
  input  logic [3:0] wmask,
  input  logic re,
  input  logic [ADDR_W-1:0] raddr,
  output logic [63:0] rdata,

  // BIST
  input  logic bist_mode,
  input  rdo_pkg::bist_op_t bist_op,
  output logic bist_fail,

  // Macro pins
  output logic macro_wen,
  output logic [ADDR_W-1:0] macro_waddr,
  output logic [63:0] macro_wdata,
  output logic [63:0] macro_wmask,
  output logic macro_ren,
  output logic [ADDR_W-1:0] macro_raddr,
  input  logic [63:0] macro_rdata
);

  localparam int WORDS = 1 << ADDR_W;

  logic bist_in_range;
  logic [DATA_W-1:0] data_flops;
  logic [3:0] lane_flops;
  logic read_pending;
  logic captured;

  // A 64-word macro sits out the upper half of every element
  assign bist_in_range = {1'b0, bist_op.addr} < 8'(WORDS);

  // Request flops
  always_ff @(posedge clk) begin
    if (rst) begin
      macro_wen <= 1'b0;
      macro_ren <= 1'b0;
    end else if (bist_mode) begin
      macro_wen <= bist_op.write & bist_in_range;
      macro_ren <= bist_op.read & bist_in_range;
    end else begin
      macro_wen <= we;
      macro_ren <= re;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_mode) begin
      macro_waddr <= bist_op.addr[ADDR_W-1:0];
      data_flops <= {DATA_W{bist_op.data}};
      lane_flops <= '1;
      macro_raddr <= bist_op.addr[ADDR_W-1:0];
    end else begin
      macro_waddr <= waddr;
      data_flops <= wdata;
      lane_flops <= wmask;
      macro_raddr <= raddr;
    end
  end

  assign macro_wdata = {(64 / DATA_W){data_flops}};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign macro_wmask[16*lane +: 16] = {16{lane_flops[lane]}};
  end

  // The functional traffic never reads a word in the cycle it is written,
  // since the macro leaves that read undefined
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed || bist_mode)
                   !(macro_wen && macro_ren && macro_waddr == macro_raddr))
    else $error("two-port collar: read and write of one word in one cycle");

  // Capture flops
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      captured <= 1'b0;
    end else begin
      read_pending <= macro_ren;
      captured <= read_pending;
    end
  end

  // Compare: the word is reduced before the expected bit selects, so that
  // bit reaches one gate per collar
  logic all_ones;
  logic any_one;

  assign all_ones = &rdata;
  assign any_one = |rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= bist_mode & captured & (bist_op.expected ? !all_ones : any_one);
    end
  end

endmodule
