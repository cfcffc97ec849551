{
  "top": "axbridge_tlb",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.83333, "target_ns": 0.83333},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "presetn", "active": "low", "sync": true}],
  "bench": {
    "top": "axbridge_tlb_tb",
    "files": [],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/axbridge_ref.sv",
  "macros": ["fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_hit_translations_per_cycle", "claimed": 3.0},
  "lineage": {"kind": "own", "documents": []}
}
