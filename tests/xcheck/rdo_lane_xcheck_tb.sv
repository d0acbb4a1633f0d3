// Four-state reset check: from an unknown start, both resets are held from power-up
// for their minimum length, and every control output must be known from then on.
module rdo_lane_xcheck_tb;
  timeunit 1ps;
  timeprecision 1ps;
  import rdo_tb_pkg::*;

  localparam int CLK_LOW_PS = 370;
  localparam int CLK_HIGH_PS = 371;
  localparam int HCLK_HALF_PS = 1250;
  localparam int WATCH_HCLK_CYCLES = 64;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic coef_ready;
  logic coef_valid;
  logic coef_last;
  logic [127:0] coef_data;
  logic res_valid;
  logic res_ready;
  logic res_last;
  logic [127:0] res_data;
  logic md_valid;
  logic md_no_winner;
  logic [7:0] md_block;
  logic [7:0] md_candidate;
  logic [3:0] md_type;
  logic [31:0] md_cost;
  logic [31:0] md_threshold;
  logic [7:0] md_threshold_block;
  logic hsel;
  logic hwrite;
  logic hready;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic [2:0] hsize;
  logic [2:0] hburst;
  logic [3:0] hprot;
  logic [31:0] hwdata;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic irq;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  rdo_lane dut (.*);

  // Clocks
  always begin
    #CLK_LOW_PS clk = 1'b1;
    #CLK_HIGH_PS clk = 1'b0;
  end

  always #HCLK_HALF_PS hclk = ~hclk;

  // Idle inputs, all known
  initial begin
    res_valid = 1'b0;
    res_last = 1'b0;
    res_data = '0;
    coef_ready = 1'b1;
    md_threshold = '1;
    md_threshold_block = NO_BLOCK;
    hsel = 1'b0;
    hwrite = 1'b0;
    hready = 1'b1;
    haddr = '0;
    htrans = 2'b00;
    hsize = 3'b010;
    hburst = 3'b000;
    hprot = 4'b0011;
    hwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // Both resets at their minimum length
  realtime core_length;
  realtime fabric_length;
  bit watching = 1'b0;

  initial begin
    core_length = CORE_RESET_MIN_HCLK * 2 * HCLK_HALF_PS * 1ps;
    fabric_length = FABRIC_RESET_MIN_HCLK * 2 * HCLK_HALF_PS * 1ps;
    fork
      #core_length rst_n = 1'b1;
      #fabric_length hresetn = 1'b1;
    join
    $display("rst_n held %0t, hresetn held %0t", core_length, fabric_length);
    watching = 1'b1;
  end

  // Control outputs, named for the report
  localparam int OUTPUTS = 8;
  localparam string NAMES [OUTPUTS] = '{"res_ready", "coef_valid", "coef_last", "md_valid", "md_no_winner",
                                         "hreadyout", "hresp", "irq"};
  logic [OUTPUTS-1:0] controls;
  int unknown_seen [OUTPUTS];

  assign controls = {irq, hresp, hreadyout, md_no_winner, md_valid, coef_last, coef_valid, res_ready};

  task automatic sample(input string edge_name);
    for (int k = 0; k < OUTPUTS; k++) begin
      if ($isunknown(controls[k])) begin
        if (unknown_seen[k] == 0) begin
          $error("%s unknown at %0t (%s)", NAMES[k], $realtime, edge_name);
        end
        unknown_seen[k]++;
      end
    end
  endtask

  always @(negedge clk) begin
    if (watching) begin
      sample("clk");
    end
  end

  always @(negedge hclk) begin
    if (watching) begin
      sample("hclk");
    end
  end

  // Verdict
  initial begin
    int failed;
    wait (watching);
    repeat (WATCH_HCLK_CYCLES) @(posedge hclk);
    failed = 0;
    for (int k = 0; k < OUTPUTS; k++) begin
      $display("  %s %s, now %b", NAMES[k], unknown_seen[k] ? "unknown" : "known", controls[k]);
      failed += unknown_seen[k] ? 1 : 0;
    end
    $display("%0d passed, %0d failed", OUTPUTS - failed, failed);
    $display("XCHECK %s", failed ? "FAIL" : "PASS");
    $finish;
  end

endmodule
