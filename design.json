{
  "top": "aim",
  "files": [
    "rtl/aim_pkg.sv",
    "rtl/aim_sync.sv",
    "rtl/aim_clock_gate.sv",
    "rtl/aim_sram_256x128.sv",
    "rtl/aim_sram_256x64.sv",
    "rtl/aim_sram_128x64.sv",
    "rtl/aim_sram_64x28.sv",
    "rtl/aim_timer.sv",
    "rtl/aim_ingress.sv",
    "rtl/aim_qctx_fifo.sv",
    "rtl/aim_qctx_event_buffer.sv",
    "rtl/aim_qctx_bank.sv",
    "rtl/aim_qctx.sv",
    "rtl/aim_profile_table.sv",
    "rtl/aim_lane.sv",
    "rtl/aim_vstate_bank.sv",
    "rtl/aim_vstate.sv",
    "rtl/aim_fire.sv",
    "rtl/aim_heap_queue.sv",
    "rtl/aim_heap_owed.sv",
    "rtl/aim_heap_decide.sv",
    "rtl/aim_heap.sv",
    "rtl/aim_apb.sv",
    "rtl/aim_regs.sv",
    "rtl/aim.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "aim_tb",
    "files": ["tb/macros/fakeram_256x128.sv", "tb/macros/fakeram_256x64.sv", "tb/macros/fakeram7_128x64.sv", "tb/macros/fakeram7_64x28.sv", "tb/aim_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=one_bank", "+test=latency", "+test=resets", "+test=reset_min +seed=1", "+test=backpressure", "+test=indirect", "+test=error", "+test=review"]
  },
  "spec": "doc/spec.rst",
  "model": "model/aim_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_128x64", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_completions_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
