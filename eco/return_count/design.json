{
  "top": "axbridge_tlb",
  "files": [
    "build/eco/return_count/src/rtl/apb_bridge.sv",
    "build/eco/return_count/src/rtl/axbridge_tlb.sv",
    "build/eco/return_count/src/rtl/clock_gate.sv",
    "build/eco/return_count/src/rtl/config_regs.sv",
    "build/eco/return_count/src/rtl/feedthrough.sv",
    "build/eco/return_count/src/rtl/invalidation_control.sv",
    "build/eco/return_count/src/rtl/l1_dtlb.sv",
    "build/eco/return_count/src/rtl/l2_tlb.sv",
    "build/eco/return_count/src/rtl/lookup_port.sv",
    "build/eco/return_count/src/rtl/miss_queue.sv",
    "build/eco/return_count/src/rtl/permission_check.sv",
    "build/eco/return_count/src/rtl/reset_stage.sv",
    "build/eco/return_count/src/rtl/return_check.sv",
    "build/eco/return_count/src/rtl/sram_128x64.sv",
    "build/eco/return_count/src/rtl/sram_256x64.sv",
    "build/eco/return_count/src/rtl/sync_bit.sv",
    "build/eco/return_count/src/rtl/token_sequencer.sv",
    "build/eco/return_count/src/rtl/walk_cache.sv",
    "build/eco/return_count/src/rtl/walk_sequencer.sv"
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
      "build/eco/return_count/src/model/axbridge_ref.sv",
      "build/eco/return_count/src/tb/axbridge_bench_pkg.sv",
      "build/eco/return_count/src/tb/axbridge_tests_pkg.sv",
      "build/eco/return_count/src/tb/axbridge_tlb_tb.sv"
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
  "model": "build/eco/return_count/src/model/axbridge_ref.sv",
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
