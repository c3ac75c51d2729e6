{
  "top": "arp_beam",
  "files": [
    "rtl/arp_pkg.sv",
    "rtl/beam_schedule_m4_pkg.sv",
    "rtl/beam_schedule_m5_pkg.sv",
    "rtl/beam_schedule_m6_pkg.sv",
    "rtl/fp_mul.sv",
    "rtl/fp_add.sv",
    "rtl/fp_rsqrt.sv",
    "rtl/fp_from_int.sv",
    "rtl/arp_sync.sv",
    "rtl/arp_clock_gate.sv",
    "rtl/arp_sram_256x128.sv",
    "rtl/beam_cmac.sv",
    "rtl/beam_regfile.sv",
    "rtl/beam_sequencer.sv",
    "rtl/beam_engine.sv",
    "rtl/beam_ingress.sv",
    "rtl/beam_config.sv",
    "rtl/beam_state.sv",
    "rtl/beam_egress.sv",
    "rtl/beam_feedthrough.sv",
    "rtl/arp_beam.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.000,
      "target_ns": 1.000
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "arp_top_tb",
    "files": [
      "rtl/top_reset.sv",
      "rtl/top_ingress.sv",
      "rtl/top_merge.sv",
      "rtl/top_feedthrough.sv",
      "rtl/arp_top.sv",
      "tb/arp_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_beam0",
    "plusargs": [
      "+test=workload",
      "+test=contiguous",
      "+test=backpressure +seed=3",
      "+test=config_change +seed=5",
      "+test=reset_mid +seed=7",
      "+test=reset_short +seed=11",
      "+test=short_first +seed=13",
      "+test=framing +seed=17",
      "+test=clutter +seed=23",
      "+test=singular +seed=29",
      "+test=reset_load +seed=33",
      "+test=overrun_reset +seed=37"
    ]
  },
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/arp_beam/func.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "model/arp_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "goal": {
    "figure": "bench_gate_pulse_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
