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
  output logic bist_fail,
  input  logic lane_clk,
  input  logic clock_open,
  input  logic test_enable
);

  logic macro_wen;
  logic [6:0] macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;
  logic macro_ren;
  logic [6:0] macro_raddr;
  logic [63:0] macro_rdata;
  logic read_clk;
  logic write_clk;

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

  // Each port's clock pin draws its energy at every edge, enabled or not, so each is clocked
  // only in the cycles whose request flop enables that port, and throughout the reset. The gates
  // take the lane clock and the buffer gate's enable, which equals gates behind the buffer's gate
  // one level higher in the tree, so that the macro's clock can still lead its request flops.
  rdo_clock_gate u_read_gate (
    .clk(lane_clk),
    .enable(clock_open & (macro_ren | rst)),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  rdo_clock_gate u_write_gate (
    .clk(lane_clk),
    .enable(clock_open & (macro_wen | rst)),
    .test_enable(test_enable),
    .gated_clk(write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rdata_out(macro_rdata),
    .raddr_in(macro_raddr),
    .ren_in(macro_ren),
    .rclk(read_clk),
    .waddr_in(macro_waddr),
    .wdata_in(macro_wdata),
    .wmask_in(macro_wmask),
    .wen_in(macro_wen),
    .wclk(write_clk)
  );

endmodule
