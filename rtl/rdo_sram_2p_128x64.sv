// Two-port 128x64 SRAM: fakeregfile_128x64 behind its collar
module rdo_sram_2p_128x64 (
  input  logic clk,
  input  logic rst,
  input  logic we,
  input  logic [6:0] waddr,
  input  logic [63:0] wdata,
  input  logic [3:0] wmask,
  input  logic re,
  input  logic [6:0] raddr,
  output logic [63:0] rdata,
  input  logic bist_mode,
  input  rdo_pkg::bist_op_t bist_op,
  output logic bist_fail
);

  logic macro_wen;
  logic [6:0] macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;
  logic macro_ren;
  logic [6:0] macro_raddr;
  logic [63:0] macro_rdata;

  rdo_collar_2p #(
    .ADDR_W(7)
  ) u_collar (
    .clk(clk),
    .rst(rst),
    .we(we),
    .waddr(waddr),
    .wdata(wdata),
    .wmask(wmask),
    .re(re),
    .raddr(raddr),
    .rdata(rdata),
    .bist_mode(bist_mode),
    .bist_op(bist_op),
    .bist_fail(bist_fail),
    .macro_wen(macro_wen),
    .macro_waddr(macro_waddr),
    .macro_wdata(macro_wdata),
    .macro_wmask(macro_wmask),
    .macro_ren(macro_ren),
    .macro_raddr(macro_raddr),
    .macro_rdata(macro_rdata)
  );

  fakeregfile_128x64 u_macro (
    .rdata_out(macro_rdata),
    .raddr_in(macro_raddr),
    .ren_in(macro_ren),
    .rclk(clk),
    .waddr_in(macro_waddr),
    .wdata_in(macro_wdata),
    .wmask_in(macro_wmask),
    .wen_in(macro_wen),
    .wclk(clk)
  );

endmodule
