rtl/rdo_pkg.sv
rtl/rdo_qlookup.sv
rtl/rdo_quant_csa.sv
rtl/rdo_quant.sv
tests/unit/arith/rdo_quant_tb.sv
