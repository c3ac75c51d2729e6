rtl/fp_mul.sv
tests/units/fp_mul_tb.sv
