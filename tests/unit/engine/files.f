rtl/rdo_pkg.sv
rtl/rdo_txfm_pkg.sv
rtl/rdo_txfm_csa.sv
rtl/rdo_txfm_mult.sv
rtl/rdo_txfm_cmul.sv
rtl/rdo_txfm_pair.sv
rtl/rdo_txfm_add_stage.sv
rtl/rdo_txfm_rot_stage.sv
rtl/rdo_txfm_rot2_stage.sv
rtl/rdo_txfm_c32_stage.sv
rtl/rdo_txfm_gather.sv
rtl/rdo_txfm_scatter.sv
rtl/rdo_line_unit.sv
rtl/rdo_engine.sv
tests/unit/engine/rdo_engine_tb.sv
