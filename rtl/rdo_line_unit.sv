// One line unit of a transform engine: four samples of one line a cycle through the
// input window, seven layer stages and the output window
module rdo_line_unit #(
  parameter bit INVERSE = 1'b0
) (
  input  logic clk,
  input  logic [3:0][15:0] in_samples,
  input  logic in_rect,
  input  logic row_shift,
  input  rdo_txfm_pkg::gather_ctrl_t gather_ctrl,
  input  rdo_txfm_pkg::gather_select_t gather_sel,
  input  rdo_txfm_pkg::add_ctrl_t [rdo_txfm_pkg::STAGES-1:0] add_ctrl,
  input  rdo_txfm_pkg::add_select_t [rdo_txfm_pkg::STAGES-1:0] add_sel,
  input  rdo_txfm_pkg::rot_ctrl_t [rdo_txfm_pkg::STAGES-1:0] rot_ctrl,
  input  rdo_txfm_pkg::rot2_ctrl_t [rdo_txfm_pkg::STAGES-1:0] rot2_ctrl,
  input  rdo_txfm_pkg::pair_ctrl_t [rdo_txfm_pkg::STAGES-1:0][1:0] pair_constants,
  input  rdo_txfm_pkg::c32_ctrl_t [rdo_txfm_pkg::STAGES-1:0] c32_ctrl,
  input  rdo_txfm_pkg::scatter_ctrl_t scatter_ctrl,
  input  rdo_txfm_pkg::scatter_select_t scatter_sel,
  input  logic [2:0] post_shift,
  input  logic [3:0] post_round,
  input  logic post_rect,
  input  logic [2:0] out_shift,
  input  logic [3:0] out_round,
  input  logic out_row,
  output logic [3:0][rdo_pkg::ENGINE_OUT_W-1:0] out_samples
);
  import rdo_txfm_pkg::*;

  localparam int DW = data_w(INVERSE);

  // Values at every stage boundary, newest first, as deep as the next stage looks back
  function automatic int boundary_depth(input int k);
    return (k < STAGES) ? stage_depth(INVERSE, k) : 1;
  endfunction

  for (genvar k = 0; k <= STAGES; k++) begin : g_boundary
    logic [3:0][boundary_depth(k)-1:0][DW-1:0] taps;
  end

  rdo_txfm_gather #(
    .INVERSE(INVERSE),
    .DEPTH_OUT(boundary_depth(0))
  ) u_gather (
    .clk(clk),
    .in_samples(in_samples),
    .in_rect(in_rect),
    .ctrl(gather_ctrl),
    .sel(gather_sel),
    .row_shift(row_shift),
    .out_taps(g_boundary[0].taps)
  );

  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    localparam stage_kind_t KIND = stage_kind(INVERSE, k);
    localparam int DEPTH_IN = boundary_depth(k);
    localparam int DEPTH_OUT = boundary_depth(k + 1);
    if (KIND == STAGE_ADD) begin : g_add
      rdo_txfm_add_stage #(
        .INVERSE(INVERSE),
        .STAGE(k),
        .DEPTH_IN(DEPTH_IN),
        .DEPTH_OUT(DEPTH_OUT)
      ) u_stage (
        .clk(clk),
        .taps(g_boundary[k].taps),
        .ctrl(add_ctrl[k]),
        .sel(add_sel[k]),
        .out_taps(g_boundary[k+1].taps)
      );
    end else if (KIND == STAGE_ROT) begin : g_rot
      rdo_txfm_rot_stage #(
        .INVERSE(INVERSE),
        .STAGE(k),
        .DEPTH_IN(DEPTH_IN),
        .DEPTH_OUT(DEPTH_OUT)
      ) u_stage (
        .clk(clk),
        .taps(g_boundary[k].taps),
        .ctrl(rot_ctrl[k]),
        .constants(pair_constants[k][0]),
        .out_taps(g_boundary[k+1].taps)
      );
    end else if (KIND == STAGE_ROT2) begin : g_rot2
      rdo_txfm_rot2_stage #(
        .INVERSE(INVERSE),
        .STAGE(k),
        .DEPTH_IN(DEPTH_IN),
        .DEPTH_OUT(DEPTH_OUT)
      ) u_stage (
        .clk(clk),
        .taps(g_boundary[k].taps),
        .ctrl(rot2_ctrl[k]),
        .constants(pair_constants[k]),
        .out_taps(g_boundary[k+1].taps)
      );
    end else begin : g_c32
      rdo_txfm_c32_stage #(
        .INVERSE(INVERSE),
        .STAGE(k),
        .DEPTH_IN(DEPTH_IN),
        .DEPTH_OUT(DEPTH_OUT)
      ) u_stage (
        .clk(clk),
        .taps(g_boundary[k].taps),
        .ctrl(c32_ctrl[k]),
        .out_taps(g_boundary[k+1].taps)
      );
    end
  end

  logic [3:0][DW-1:0] last;

  for (genvar l = 0; l < 4; l++) begin : g_last
    assign last[l] = g_boundary[STAGES].taps[l][0];
  end

  rdo_txfm_scatter #(
    .INVERSE(INVERSE)
  ) u_scatter (
    .clk(clk),
    .in_values(last),
    .ctrl(scatter_ctrl),
    .sel(scatter_sel),
    .post_shift(post_shift),
    .post_round(post_round),
    .post_rect(post_rect),
    .out_shift(out_shift),
    .out_round(out_round),
    .out_row(out_row),
    .out_samples(out_samples)
  );

endmodule
