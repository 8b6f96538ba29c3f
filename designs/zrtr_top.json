{
  "top": "zrtr_top",
  "files": [
    "rtl/zrtr_pkg.sv",
    "rtl/zrtr_sram_2p.sv",
    "rtl/zrtr_link_frontend.sv",
    "rtl/zrtr_queue_write.sv",
    "rtl/zrtr_queue_read.sv",
    "rtl/zrtr_prefetch.sv",
    "rtl/zrtr_stream_merge.sv",
    "rtl/zrtr_link.sv",
    "rtl/zrtr_clock_mux.sv",
    "rtl/zrtr_clock_gate.sv",
    "rtl/zrtr_reset_sync.sv",
    "rtl/zrtr_reset_control.sv",
    "rtl/zrtr_time_bin.sv",
    "rtl/zrtr_config.sv",
    "rtl/zrtr_reply_queue.sv",
    "rtl/zrtr_status_counters.sv",
    "rtl/zrtr_global_merge.sv",
    "rtl/zrtr_formatter.sv",
    "rtl/zrtr_frame_sequencer.sv",
    "rtl/zrtr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.1429, "target_ns": 7.1429},
    {"port": "clk_scan", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_link_n", "active": "low", "sync": false},
    {"port": "rst_bin_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "zrtr_tb",
    "files": ["tb/zrtr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=window +seed=3",
      "+test=config +seed=4",
      "+test=uplink +seed=5",
      "+test=full +seed=6",
      "+test=reset_order +seed=8",
      "+test=reset_long +seed=9",
      "+test=reset_random +seed=10",
      "+test=scan +seed=12",
      "+test=rate +seed=14",
      "+test=reset_cycles +seed=15"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/zrtr_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "zrtr_link"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/zrtr_top/config.mk", "sdc": ["constraints/zrtr_top.func.sdc"]},
  "goal": {"figure": "bench_stream_rate_min", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
