{
  "top": "trk_top",
  "files": [
    "rtl/trk_sram_512x32.sv",
    "rtl/trk_clock_gate.sv",
    "rtl/trk_sync.sv",
    "rtl/trk_reset_sync.sv",
    "rtl/trk_input.sv",
    "rtl/trk_lookup.sv",
    "rtl/trk_prefix_adder.sv",
    "rtl/trk_accum_bank.sv",
    "rtl/trk_event_ctrl.sv",
    "rtl/trk_peak_queue.sv",
    "rtl/trk_peak.sv",
    "rtl/trk_fit.sv",
    "rtl/trk_ring.sv",
    "rtl/trk_config.sv",
    "rtl/trk_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "trk_tb",
    "files": ["model/trk_model_pkg.sv", "tb/trk_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload+mask_workload",
      "+test=core_reset+handshake_reset+acknowledge_reset +ring_phase_ns=7.3",
      "+test=ring_reset+mask_reset +ring_phase_ns=31.9",
      "+test=backpressure+stall_release +ring_phase_ns=3.1",
      "+test=many_peaks+mask_single +ring_phase_ns=18.4",
      "+test=short_events+mask_last +ring_phase_ns=44.6",
      "+test=table_writes +ring_phase_ns=12.2",
      "+test=readback +ring_period_ns=50.13",
      "+test=readback +ring_period_ns=49.91 +ring_phase_ns=21.7 +seed=2",
      "+test=boundary+mask_switch +ring_phase_ns=38.8",
      "+test=scan_reset+mask_all +ring_phase_ns=9.6",
      "+test=random+mask_count +ring_phase_ns=27.5 +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/trk_model_pkg.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["A Kaon Trigger for FOPI, chapters 4.1 and 6"]}
}
