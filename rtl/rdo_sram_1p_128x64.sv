// Single-port 128x64 SRAM: fakeram7_128x64 behind its collar
module rdo_sram_1p_128x64 (
  input  logic clk,
  input  logic rst,
  input  logic ce,
  input  logic we,
  input  logic [6:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic bist_mode,
  input  rdo_pkg::bist_op_t bist_op,
  output logic bist_fail,
  input  logic lane_clk,
  input  logic clock_open,
  input  logic test_enable
);

  logic macro_ce;
  logic macro_we;
  logic [6:0] macro_addr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;
  logic macro_clk;

  rdo_collar_1p u_collar (
    .clk(clk),
    .rst(rst),
    .ce(ce),
    .we(we),
    .addr(addr),
    .wdata(wdata),
    .rdata(rdata),
    .bist_mode(bist_mode),
    .bist_op(bist_op),
    .bist_fail(bist_fail),
    .macro_ce(macro_ce),
    .macro_we(macro_we),
    .macro_addr(macro_addr),
    .macro_wdata(macro_wdata),
    .macro_rdata(macro_rdata)
  );

  // The macro's clock pin draws its energy at every edge, enabled or not, so it is clocked only
  // in the cycles whose request flops enable it, and throughout the reset. The gate takes the
  // lane clock and the buffer gate's enable, which equals a gate behind the buffer's gate one
  // level higher in the tree, so that the macro's clock can still lead its request flops.
  rdo_clock_gate u_macro_gate (
    .clk(lane_clk),
    .enable(clock_open & (macro_ce | rst)),
    .test_enable(test_enable),
    .gated_clk(macro_clk)
  );

  fakeram7_128x64 u_macro (
    .rd_out(macro_rdata),
    .addr_in(macro_addr),
    .we_in(macro_we),
    .wd_in(macro_wdata),
    .clk(macro_clk),
    .ce_in(macro_ce)
  );

endmodule
