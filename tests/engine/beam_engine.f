rtl/beam_schedule_m4_pkg.sv
rtl/beam_schedule_m5_pkg.sv
rtl/beam_schedule_m6_pkg.sv
rtl/fp_mul.sv
rtl/fp_add.sv
rtl/fp_rsqrt.sv
rtl/fp_from_int.sv
rtl/beam_cmac.sv
rtl/beam_regfile.sv
rtl/beam_sequencer.sv
rtl/beam_engine.sv
tests/engine/beam_engine_tb.sv
