{
  "top": "smiltene_tlb",
  "files": [
    "rtl/smiltene_pkg.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/lookup_ports.sv",
    "rtl/response_queue.sv",
    "rtl/op_arbiter.sv",
    "rtl/tlb_state.sv",
    "rtl/tlb_way.sv",
    "rtl/tlb_merge.sv",
    "rtl/gpc_way.sv",
    "rtl/gpc_check.sv",
    "rtl/miss_table.sv",
    "rtl/invalidation_engine.sv",
    "rtl/register_bridge.sv",
    "rtl/config_regs.sv",
    "rtl/smiltene_tlb.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_reg", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {"top": "smiltene_tlb_tb", "files": ["tb/tlb_ref_pkg.sv", "tb/smiltene_tlb_tb.sv"], "inc": ["tb"], "data": [], "seconds": 40, "plusargs": ["+test=workload", "+test=latency", "+test=misses", "+test=gpc", "+test=purge", "+test=regs", "+test=reset_core", "+test=reset_reg", "+test=backpressure", "+test=capacity", "+test=random +seed=23", "+test=random +seed=215"]},
  "spec": "doc/specification.rst",
  "model": "tb/tlb_ref_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/smiltene_tlb.sdc"]},
  "goal": {"figure": "bench_hit_lookups_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
