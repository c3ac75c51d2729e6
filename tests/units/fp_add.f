rtl/fp_add.sv
tests/units/fp_add_tb.sv
