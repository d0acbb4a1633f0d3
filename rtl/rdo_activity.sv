// Keeps a unit's clock gate open for a fixed number of cycles after its last
// input, for units whose pipelines report no state of their own
module rdo_activity #(
  parameter int CYCLES = 32
) (
  input  logic clk,
  input  logic rst,
  input  logic trigger,
  output logic active
);

  localparam int COUNT_W = $clog2(CYCLES + 1);

  logic [COUNT_W-1:0] count;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (trigger) begin
      count <= COUNT_W'(CYCLES);
    end else if (count != '0) begin
      count <= count - 1'b1;
    end
  end

  assign active = trigger || count != '0;

endmodule
