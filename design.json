{
  "top": "jeannette_bin",
  "files": [
    "rtl/binner_pkg.sv",
    "rtl/binner_reset_sync.sv",
    "rtl/binner_clock_gate.sv",
    "rtl/binner_clock_divider.sv",
    "rtl/binner_input.sv",
    "rtl/binner_setup.sv",
    "rtl/binner_stepper.sv",
    "rtl/binner_sram.sv",
    "rtl/binner_hold_queue.sv",
    "rtl/binner_split_engine.sv",
    "rtl/binner_group.sv",
    "rtl/binner_drain.sv",
    "rtl/binner_registers.sv",
    "rtl/binner_counters.sv",
    "rtl/binner_trace.sv",
    "rtl/jeannette_bin.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "s_axi_aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "jeannette_bin_tb",
    "files": ["tb/jeannette_bin_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=footprint",
      "+test=split",
      "+test=overflow",
      "+test=passes",
      "+test=backpressure",
      "+test=axi",
      "+test=resets",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/binner_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/jeannette_bin.func.sdc"]},
  "goal": {"figure": "bench_sustained_rate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
