// Reads ID and STATUS of a lane netlist over AHB after reset and compares ID with +expect_id
module id_read_tb;
  timeunit 1ps;
  timeprecision 1ps;
  import rdo_tb_pkg::*;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic coef_ready = 1'b1;
  logic coef_valid;
  logic coef_last;
  logic [127:0] coef_data;
  logic res_valid = 1'b0;
  logic res_ready;
  logic res_last = 1'b0;
  logic [127:0] res_data = '0;
  logic md_valid;
  logic md_no_winner;
  logic [7:0] md_block;
  logic [7:0] md_candidate;
  logic [3:0] md_type;
  logic [31:0] md_cost;
  logic [31:0] md_threshold = '1;
  logic [7:0] md_threshold_block = NO_BLOCK;
  logic hsel = 1'b0;
  logic hwrite = 1'b0;
  logic hready = 1'b1;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic [2:0] hsize = 3'b010;
  logic [2:0] hburst = 3'b000;
  logic [3:0] hprot = 4'b0011;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic irq;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  rdo_lane dut (.*);

  always begin
    #370 clk = 1'b1;
    #371 clk = 1'b0;
  end

  always #1250 hclk = ~hclk;

  // One single read: address phase, then the data phase until hreadyout
  task automatic read_word(input logic [11:0] address, output logic [31:0] data);
    @(posedge hclk);
    #100;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    @(posedge hclk);
    #100;
    hsel = 1'b0;
    htrans = 2'b00;
    while (hreadyout !== 1'b1) begin
      @(posedge hclk);
      #100;
    end
    data = hrdata;
  endtask

  initial begin
    logic [31:0] expected;
    logic [31:0] id;
    logic [31:0] status;
    if (!$value$plusargs("expect_id=%h", expected)) begin
      $fatal(1, "no +expect_id");
    end
    repeat (CORE_RESET_MIN_HCLK + 2) @(posedge hclk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (8) @(posedge hclk);
    read_word(REG_ID, id);
    read_word(REG_STATUS, status);
    $display("ID 0x%08h, STATUS 0x%08h, expected ID 0x%08h", id, status, expected);
    if (id !== expected) begin
      $error("ID reads 0x%08h", id);
      $display("ID READ FAIL");
    end else begin
      $display("ID READ PASS");
    end
    $finish;
  end

endmodule
