rtl/rdo_pkg.sv
rtl/rdo_datapath_pkg.sv
rtl/rdo_txfm_pkg.sv
rtl/rdo_sync.sv
rtl/rdo_reset_sync.sv
rtl/rdo_clock_gate.sv
rtl/rdo_collar_2p.sv
rtl/rdo_collar_1p.sv
rtl/rdo_sram_2p_128x64.sv
rtl/rdo_sram_2p_64x64.sv
rtl/rdo_sram_1p_128x64.sv
rtl/rdo_mbist.sv
rtl/rdo_cost_tables.sv
rtl/rdo_cdc_request.sv
rtl/rdo_cdc_status.sv
rtl/rdo_cdc_link.sv
rtl/rdo_regfile.sv
rtl/rdo_abort_repeater.sv
rtl/rdo_activity.sv
rtl/rdo_txfm_csa.sv
rtl/rdo_txfm_cmul.sv
rtl/rdo_txfm_mult.sv
rtl/rdo_txfm_pair.sv
rtl/rdo_txfm_add_stage.sv
rtl/rdo_txfm_rot_stage.sv
rtl/rdo_txfm_rot2_stage.sv
rtl/rdo_txfm_c32_stage.sv
rtl/rdo_txfm_gather.sv
rtl/rdo_txfm_scatter.sv
rtl/rdo_line_unit.sv
rtl/rdo_engine.sv
rtl/rdo_input.sv
rtl/rdo_resbuf.sv
rtl/rdo_rowstore.sv
rtl/rdo_transpose.sv
rtl/rdo_fwd_feed.sv
rtl/rdo_fwd_result.sv
rtl/rdo_qlookup.sv
rtl/rdo_quant_csa.sv
rtl/rdo_quant.sv
rtl/rdo_quant_result.sv
rtl/rdo_inv_feed.sv
rtl/rdo_inv_result.sv
rtl/rdo_sse_rate.sv
rtl/rdo_coefbuf.sv
rtl/rdo_sequencer.sv
rtl/rdo_output.sv
rtl/rdo_md_port.sv
rtl/rdo_lane.sv
tests/unit/infra/asap7_cells.sv
tests/unit/infra/rdo_sram_fault_pkg.sv
models/fakeregfile_128x64.sv
models/fakeregfile_64x64.sv
models/fakeram7_128x64.sv
tests/unit/lane_fixes/lane_fixes_tb.sv
