{
  "top": "drava_trg",
  "files": [
    "build/rev2.2/src/rtl/trg_pkg.sv",
    "build/rev2.2/src/rtl/trg_sync.sv",
    "build/rev2.2/src/rtl/trg_reset_sync.sv",
    "build/rev2.2/src/rtl/trg_clock_mux.sv",
    "build/rev2.2/src/rtl/trg_clock_gate.sv",
    "build/rev2.2/src/rtl/trg_sram_256x128.sv",
    "build/rev2.2/src/rtl/trg_sram_256x64.sv",
    "build/rev2.2/src/rtl/trg_ingest.sv",
    "build/rev2.2/src/rtl/trg_ring.sv",
    "build/rev2.2/src/rtl/trg_xmem.sv",
    "build/rev2.2/src/rtl/trg_search.sv",
    "build/rev2.2/src/rtl/trg_queue.sv",
    "build/rev2.2/src/rtl/trg_arbiter.sv",
    "build/rev2.2/src/rtl/trg_engine.sv",
    "build/rev2.2/src/rtl/trg_retire.sv",
    "build/rev2.2/src/rtl/trg_ahb.sv",
    "build/rev2.2/src/rtl/trg_regs.sv",
    "build/rev2.2/src/rtl/trg_cfg_sync.sv",
    "build/rev2.2/src/rtl/trg_status_sync.sv",
    "build/rev2.2/src/rtl/drava_trg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ahb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "drava_trg_tb",
    "files": [
      "build/rev2.2/src/tb/trg_bench_pkg.sv",
      "build/rev2.2/src/tb/fakeram_256x128.sv",
      "build/rev2.2/src/tb/fakeram_256x64.sv",
      "build/rev2.2/src/tb/drava_trg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_domains",
      "+test=reset_order",
      "+test=commit",
      "+test=rearm",
      "+test=holdoff",
      "+test=both_edges",
      "+test=commit_burst +core_ns=4",
      "+test=levels +then=stream_stop",
      "+test=ahb",
      "+test=random +seed=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/trg_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings-2.0.tcl",
    "sdc": [
      "constraints/func-2.0.sdc",
      "constraints/shift-2.0.sdc"
    ]
  },
  "goal": {
    "figure": "bench_crossings_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
