// Collar of a two-port macro: request flops, capture flops and BIST compare.
// Every macro input comes straight from a request flop, and the BIST
// multiplexer sits in front of those flops. Read data lands in the capture
// flops with nothing in between, and the comparator reads the capture flops.
module rdo_collar_2p #(
  parameter int ADDR_W = 7
) (
  input  logic clk,
  input  logic rst,

  // Functional side
  input  logic we,
  input  logic [ADDR_W-1:0] waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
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
      macro_wdata <= {64{bist_op.data}};
      macro_wmask <= '1;
      macro_raddr <= bist_op.addr[ADDR_W-1:0];
    end else begin
      macro_waddr <= waddr;
      macro_wdata <= wdata;
      macro_wmask <= wmask;
      macro_raddr <= raddr;
    end
  end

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

  // Compare
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= bist_mode & captured & (rdata != {64{bist_op.expected}});
    end
  end

endmodule
