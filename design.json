{
  "top": "kathak_ipf",
  "files": [
    "rtl/ipf_clock_gate.sv",
    "rtl/ipf_sync.sv",
    "rtl/ipf_sram_tag.sv",
    "rtl/ipf_sram_buffer.sv",
    "rtl/ipf_sram_queue.sv",
    "rtl/ipf_config_sync.sv",
    "rtl/ipf_apb_regs.sv",
    "rtl/ipf_shadow_queue.sv",
    "rtl/ipf_tag_copy.sv",
    "rtl/ipf_request_filter.sv",
    "rtl/ipf_miss_table.sv",
    "rtl/ipf_prefetch_buffer.sv",
    "rtl/kathak_ipf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "apb_pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": true}],
  "bench": {
    "top": "kathak_ipf_tb",
    "files": ["tb/kathak_ipf_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=reset_core", "+test=reset_apb",
                 "+test=review_fill", "+test=review_scan", "+test=ordering", "+test=config",
                 "+test=crossing", "+test=slots", "+test=random +seed=1", "+test=random +seed=2"]
  },
  "spec": "doc/interface.rst",
  "model": "model/ipf_model.py",
  "macros": ["fakeram7_256x34", "fakeregfile_64x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_probe_rate", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
