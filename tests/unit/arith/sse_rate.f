rtl/rdo_pkg.sv
rtl/rdo_quant_csa.sv
rtl/rdo_sse_rate.sv
tests/unit/arith/rdo_sse_rate_tb.sv
