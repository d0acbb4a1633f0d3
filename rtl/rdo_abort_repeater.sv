// Registered repeater of the abort broadcast, one per floorplan region
module rdo_abort_repeater
  import rdo_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic in_valid,
  input  tag_t in_tag,
  output logic out_valid,
  output tag_t out_tag
);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_tag <= '0;
    end else begin
      out_valid <= in_valid;
      out_tag <= in_tag;
    end
  end

endmodule
