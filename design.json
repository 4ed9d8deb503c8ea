{
  "top": "rde",
  "files": [
    "rtl/rde_pkg.sv",
    "rtl/rde_sync.sv",
    "rtl/rde_reset_sync.sv",
    "rtl/rde_clock_gate.sv",
    "rtl/rde_sram_256x128.sv",
    "rtl/rde_sram_256x64.sv",
    "rtl/rde_sram_256x32.sv",
    "rtl/rde_sram_64x256.sv",
    "rtl/rde_regfile_128x64.sv",
    "rtl/rde_age_pick.sv",
    "rtl/rde_context_alloc.sv",
    "rtl/rde_ready_lists.sv",
    "rtl/rde_context_store.sv",
    "rtl/rde_dispatch.sv",
    "rtl/rde_ingress.sv",
    "rtl/rde_program.sv",
    "rtl/rde_key_extract.sv",
    "rtl/rde_hash.sv",
    "rtl/rde_match.sv",
    "rtl/rde_action_merge.sv",
    "rtl/rde_egress.sv",
    "rtl/rde_cfg_port.sv",
    "rtl/rde.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rde_tb",
    "files": ["tb/rde_model.sv", "tb/rde_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=registers +seed=1",
      "+test=core_reset +seed=1",
      "+test=cfg_reset +seed=1",
      "+test=collide +seed=1",
      "+test=backpressure +seed=1",
      "+test=contexts +seed=1",
      "+test=pass_limit +seed=1",
      "+test=ready_lists +seed=1",
      "+test=wrap +seed=1",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rde_model.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeram7_64x256", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["sdc/rde_func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
