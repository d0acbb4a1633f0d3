rtl/rdo_pkg.sv
tests/unit/infra/rdo_sram_fault_pkg.sv
tests/unit/infra/asap7_cells.sv
models/fakeregfile_128x64.sv
models/fakeregfile_64x64.sv
models/fakeram7_128x64.sv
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
tests/unit/infra/rdo_infra_tb.sv
