// Mode-decision port: one result per candidate, every pin on its own flop
module rdo_md_port
  import rdo_pkg::*;
  import rdo_datapath_pkg::*;
(
  input  logic clk,
  input  logic gated_clk,
  input  logic rst,
  input  logic port_rst,
  output logic clock_enable,

  input  logic result_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  result_t result,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic md_valid,
  output logic md_no_winner,
  output logic [7:0] md_block,
  output logic [7:0] md_candidate,
  output logic [3:0] md_type,
  output logic [31:0] md_cost,
  input  logic [31:0] md_threshold,
  input  logic [7:0] md_threshold_block,

  output logic [31:0] threshold,
  output logic [7:0] threshold_block
);

  // Threshold pin flops, sampled at every edge
  always_ff @(posedge clk) begin
    threshold <= md_threshold;
    threshold_block <= md_threshold_block;
  end

  // Result pin flops. The md_valid flop drives the pin alone, and a copy of
  // it keeps the clock gate open, so that the pin's flop can sit at the pin.
  logic valid_q;
  logic valid_pin;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      valid_pin <= 1'b0;
      md_no_winner <= 1'b0;
      md_block <= '0;
      md_candidate <= '0;
      md_type <= '0;
      md_cost <= '0;
    end else begin
      valid_q <= result_valid;
      valid_pin <= result_valid;
      if (result_valid) begin
        md_no_winner <= result.no_winner;
        md_block <= result.block;
        md_candidate <= result.candidate;
        md_type <= result.tx_type;
        md_cost <= result.cost;
      end
    end
  end

  assign md_valid = valid_pin & ~port_rst;
  assign clock_enable = result_valid || valid_q;

endmodule
