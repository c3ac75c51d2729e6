rtl/arp_pkg.sv
rtl/beam_schedule_m4_pkg.sv
rtl/beam_schedule_m5_pkg.sv
rtl/beam_schedule_m6_pkg.sv
rtl/fp_mul.sv
rtl/fp_add.sv
rtl/fp_rsqrt.sv
rtl/fp_from_int.sv
rtl/arp_sync.sv
rtl/arp_clock_gate.sv
rtl/arp_sram_256x128.sv
rtl/beam_cmac.sv
rtl/beam_regfile.sv
rtl/beam_sequencer.sv
rtl/beam_engine.sv
rtl/beam_ingress.sv
rtl/beam_config.sv
rtl/beam_state.sv
rtl/beam_egress.sv
rtl/beam_feedthrough.sv
rtl/arp_beam.sv
rtl/top_reset.sv
rtl/top_ingress.sv
rtl/top_merge.sv
rtl/top_feedthrough.sv
rtl/arp_top.sv
sim/fakeram_256x128.v
sim/ICGx1_ASAP7_75t_R.v
tests/smoke/arp_top_smoke_tb.sv
