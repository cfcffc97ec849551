{
  "top": "axbridge_tlb",
  "files": [
    "rtl/apb_bridge.sv",
    "rtl/axbridge_tlb.sv",
    "rtl/clock_gate.sv",
    "rtl/config_regs.sv",
    "rtl/feedthrough.sv",
    "rtl/invalidation_control.sv",
    "rtl/l1_dtlb.sv",
    "rtl/l2_tlb.sv",
    "rtl/lookup_port.sv",
    "rtl/miss_queue.sv",
    "rtl/permission_check.sv",
    "rtl/reset_stage.sv",
    "rtl/return_check.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_bit.sv",
    "rtl/token_sequencer.sv",
    "rtl/walk_cache.sv",
    "rtl/walk_sequencer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.83333,
      "target_ns": 0.83333
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "axbridge_tlb_tb",
    "files": [
      "macros/fakeram_256x64.sv",
      "macros/fakeram7_128x64.sv",
      "model/axbridge_ref.sv",
      "tb/axbridge_bench_pkg.sv",
      "tb/axbridge_tests_pkg.sv",
      "tb/axbridge_tlb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/permission_table.memh"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=latency",
      "+test=resets +seed=3",
      "+test=dr1",
      "+test=dr2",
      "+test=dr3",
      "+test=dr4",
      "+test=token",
      "+test=permissions",
      "+test=review2",
      "+test=apb"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/axbridge_ref.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_translations_per_cycle",
    "claimed": 3.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}