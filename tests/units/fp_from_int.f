rtl/fp_from_int.sv
tests/units/fp_from_int_tb.sv
