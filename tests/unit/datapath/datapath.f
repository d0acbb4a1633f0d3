tests/unit/infra/rdo_sram_fault_pkg.sv
tests/unit/infra/asap7_cells.sv
models/fakeregfile_128x64.sv
models/fakeregfile_64x64.sv
models/fakeram7_128x64.sv
rtl/rdo_pkg.sv
rtl/rdo_datapath_pkg.sv
rtl/rdo_txfm_pkg.sv
rtl/rdo_abort_repeater.sv
rtl/rdo_activity.sv
rtl/rdo_cdc_link.sv
rtl/rdo_cdc_request.sv
rtl/rdo_cdc_status.sv
rtl/rdo_clock_gate.sv
rtl/rdo_coefbuf.sv
rtl/rdo_collar_1p.sv
rtl/rdo_collar_2p.sv
rtl/rdo_cost_tables.sv
rtl/rdo_fwd_feed.sv
rtl/rdo_fwd_result.sv
rtl/rdo_input.sv
rtl/rdo_inv_feed.sv
rtl/rdo_inv_result.sv
rtl/rdo_lane.sv
rtl/rdo_mbist.sv
rtl/rdo_md_port.sv
rtl/rdo_output.sv
rtl/rdo_qlookup.sv
rtl/rdo_quant.sv
rtl/rdo_quant_csa.sv
rtl/rdo_quant_result.sv
rtl/rdo_regfile.sv
rtl/rdo_resbuf.sv
rtl/rdo_reset_sync.sv
rtl/rdo_rowstore.sv
rtl/rdo_sequencer.sv
rtl/rdo_sram_1p_128x64.sv
rtl/rdo_sram_2p_128x64.sv
rtl/rdo_sram_2p_64x64.sv
rtl/rdo_sse_rate.sv
rtl/rdo_sync.sv
rtl/rdo_transpose.sv
tests/unit/datapath/stub_engine.sv
tests/unit/datapath/datapath_tb.sv
