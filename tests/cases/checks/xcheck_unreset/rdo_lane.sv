// Stand-in top whose coef_valid comes from a flop that no reset reaches
module rdo_lane (
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,
  input  logic res_valid,
  input  logic res_last,
  input  logic [127:0] res_data,
  output logic res_ready,
  output logic coef_valid,
  output logic coef_last,
  output logic [127:0] coef_data,
  input  logic coef_ready,
  output logic md_valid,
  output logic md_no_winner,
  output logic [7:0] md_block,
  output logic [7:0] md_candidate,
  output logic [3:0] md_type,
  output logic [31:0] md_cost,
  input  logic [31:0] md_threshold,
  input  logic [7:0] md_threshold_block,
  input  logic hsel,
  input  logic hwrite,
  input  logic hready,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic [2:0] hsize,
  input  logic [2:0] hburst,
  input  logic [3:0] hprot,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic hreadyout,
  output logic hresp,
  output logic irq,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic held;

  always_ff @(posedge clk) begin
    held <= held & coef_ready;
  end

  assign res_ready = rst_n;
  assign coef_valid = held;
  assign coef_last = 1'b0;
  assign coef_data = '0;
  assign md_valid = 1'b0;
  assign md_no_winner = 1'b0;
  assign md_block = '0;
  assign md_candidate = '0;
  assign md_type = '0;
  assign md_cost = '0;
  assign hrdata = '0;
  assign hreadyout = 1'b1;
  assign hresp = 1'b0;
  assign irq = 1'b0;
  assign scan_out = '0;

endmodule
