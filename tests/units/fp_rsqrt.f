rtl/fp_rsqrt.sv
tests/units/fp_rsqrt_tb.sv
