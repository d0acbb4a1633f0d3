// Behavioural models of the ASAP7 cells that the RTL instantiates, for
// the unit benches, written from the cells' Liberty functions

// DFFASRHQNx1: QN = !D on CLK; SETN low forces QN low, RESETN low forces it high
module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= !D;
    end
  end

endmodule

// ICGx1: latch open while CLK is low, GCLK = CLK & (ENA | SE) latched
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open_state;

  always_latch begin
    if (!CLK) begin
      open_state = ENA | SE;
    end
  end

  assign GCLK = CLK & open_state;

endmodule

// TIEHIx1 and TIELOx1: constant outputs
module TIEHIx1_ASAP7_75t_R (
  output logic H
);

  assign H = 1'b1;

endmodule

module TIELOx1_ASAP7_75t_R (
  output logic L
);

  assign L = 1'b0;

endmodule
