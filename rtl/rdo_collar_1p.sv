// Collar of a single-port macro: request flops, capture flops and BIST compare.
// Every macro input comes straight from a request flop, and the BIST
// multiplexer sits in front of those flops. Read data lands in the capture
// flops with nothing in between, and the comparator reads the capture flops.
module rdo_collar_1p (
  input  logic clk,
  input  logic rst,

  // Functional side
  input  logic ce,
  input  logic we,
  input  logic [6:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  // BIST
  input  logic bist_mode,
  input  rdo_pkg::bist_op_t bist_op,
  output logic bist_fail,

  // Macro pins
  output logic macro_ce,
  output logic macro_we,
  output logic [6:0] macro_addr,
  output logic [63:0] macro_wdata,
  input  logic [63:0] macro_rdata
);

  logic read_pending;
  logic captured;

  // Request flops
  always_ff @(posedge clk) begin
    if (rst) begin
      macro_ce <= 1'b0;
      macro_we <= 1'b0;
    end else if (bist_mode) begin
      macro_ce <= bist_op.write | bist_op.read;
      macro_we <= bist_op.write;
    end else begin
      macro_ce <= ce;
      macro_we <= we;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_mode) begin
      macro_addr <= bist_op.addr;
      macro_wdata <= {64{bist_op.data}};
    end else begin
      macro_addr <= addr;
      macro_wdata <= wdata;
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
      read_pending <= macro_ce & ~macro_we;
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
