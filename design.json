{
  "top": "vse",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "vse_tb",
    "files": ["tb/vse_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dictionary",
      "+test=nesting",
      "+test=shredding",
      "+test=batches",
      "+test=limits",
      "+test=backpressure",
      "+test=registers",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=tokens",
      "+test=fourth_probe_a"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/vse_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeram7_128x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "beats_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
