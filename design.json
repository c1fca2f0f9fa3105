{
  "top": "drava_trg",
  "files": [
    "rtl/trg_pkg.sv",
    "rtl/trg_sync.sv",
    "rtl/trg_reset_sync.sv",
    "rtl/trg_clock_mux.sv",
    "rtl/trg_clock_gate.sv",
    "rtl/trg_sram_256x128.sv",
    "rtl/trg_sram_256x64.sv",
    "rtl/trg_ingest.sv",
    "rtl/trg_ring.sv",
    "rtl/trg_xmem.sv",
    "rtl/trg_search.sv",
    "rtl/trg_queue.sv",
    "rtl/trg_arbiter.sv",
    "rtl/trg_engine.sv",
    "rtl/trg_retire.sv",
    "rtl/trg_ahb.sv",
    "rtl/trg_regs.sv",
    "rtl/trg_cfg_sync.sv",
    "rtl/trg_status_sync.sv",
    "rtl/drava_trg.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_ahb_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "drava_trg_tb",
    "files": ["tb/trg_bench_pkg.sv", "tb/fakeram_256x128.sv", "tb/fakeram_256x64.sv", "tb/drava_trg_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=commit",
      "+test=rearm",
      "+test=holdoff",
      "+test=both_edges",
      "+test=commit_burst +core_ns=4",
      "+test=levels",
      "+test=ahb",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/trg_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_crossings_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
